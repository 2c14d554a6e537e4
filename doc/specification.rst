.. ============================================================================
.. specification.rst   Design specification of hsd_top
.. ============================================================================

==========================
HSD decoder: specification
==========================

1 The design
============

``hsd_top`` is a hard macro in IHP SG13G2 that reconstructs hyperspectral
images compressed to CCSDS 123.0-B-2, "Low-Complexity Lossless and
Near-Lossless Multispectral and Hyperspectral Image Compression" (the
standard below), with the hybrid entropy coder. It runs at 117.5 MHz and is
driven by the chip's DMA engine in two passes. In pass 1 the entropy decoder
reads one compressed segment from its last word to its first and returns the
mapped residuals in reverse sample order, which the DMA engine parks in
DRAM. In pass 2 the DMA engine sends the residuals back in forward order
together with the previous line's sample representatives, and the
prediction lanes reconstruct the samples. One pass runs at a time.

A segment is the body of one compressed image without its header. The host
reads the header and programs the image parameters into the register bank
before each pass. The ports, streams and registers are specified in "HSD
decoder: ports and registers" (the interface specification below), which
this document does not repeat. Every output is bit-exact against the
reference model in ``model/``.

The format is fixed for the chip's missions as listed below. The other
options of the standard are not supported.

=====================  ====================================================
Parameter              Value
=====================  ====================================================
Sample                 16-bit unsigned (D = 16)
Image                  Nx of 1 to 512 pixels, Ny of 1 to 65,535 lines, Nz
                       of 1 to 256 bands
Sample order           Band-interleaved by line
Prediction             Full, wide neighbour-oriented local sums, P = 3
                       spectral bands
Weights                Resolution 16, register size R = 40, default
                       initialization, exponent offsets 0
Weight update          v_min, v_max and t_inc programmable
Quantizer              One absolute error limit m of 0 to 31 per image,
                       band-independent, never updated
Sample representative  One resolution, damping and offset per image
Entropy coder          Hybrid, with U_max, gamma_0 and gamma* programmable
=====================  ====================================================

The design has one sizing parameter, ``LANES``, the number of prediction
lanes. It is 3 or 4, is fixed at build time from the first synthesis
(section 10), and reads back in ``CONFIG.LANES``. Every other size follows
from it and from the format above.

2 Algorithm as fixed
====================

The block implements the predictor of the standard, section 4, and the
hybrid entropy coder of section 5.4.3, restricted to the format of section
1. The formulas below are those that the model computes. Sample ``(x, y,
z)`` has the index ``t = y Nx + x`` within its band, ``s''`` is a sample
representative, ``s'`` a reconstructed sample, and ``s_mid = 32768``.

2.1 Local sums and differences
------------------------------

The local sum ``sigma`` of a sample with ``t > 0`` is given below. The
standard's cases name neighbours that do not exist when Nx = 1, and for
that case the block and the model use the last row of the table.

=========================  ===================================================
Position                   Local sum
=========================  ===================================================
y > 0, 0 < x < Nx-1        ``s''(x-1,y) + s''(x-1,y-1) + s''(x,y-1) + s''(x+1,y-1)``
y = 0, x > 0               ``4 s''(x-1,y)``
y > 0, x = 0, Nx > 1       ``2 (s''(x,y-1) + s''(x+1,y-1))``
y > 0, x = Nx-1, Nx > 1    ``s''(x-1,y) + s''(x-1,y-1) + 2 s''(x,y-1)``
y > 0, Nx = 1              ``4 s''(0,y-1)``
=========================  ===================================================

The central local difference is ``d = 4 s''(x,y) - sigma``. For ``y > 0``
and ``x > 0`` the directional differences are ``dN = 4 s''(x,y-1) -
sigma``, ``dW = 4 s''(x-1,y) - sigma`` and ``dNW = 4 s''(x-1,y-1) -
sigma``. At ``x = 0`` all three equal ``4 s''(0,y-1) - sigma``, and on line
0 they are 0. The local difference vector ``U`` holds the three directional
differences and the central differences of bands ``z-1``, ``z-2`` and
``z-3`` at the same pixel, of which only the ``min(z, 3)`` that exist are
used. Every difference fits 19 bits signed.

2.2 Weights and prediction
--------------------------

Weights are 19-bit signed values, clipped to ``-2^18`` and ``2^18 - 1``.
At ``t = 1`` the directional weights are 0 and the spectral weights are
57,344, 7,168 and 896 for bands ``z-1`` to ``z-3``. After each sample with
``t >= 1`` every weight ``w`` is updated for the next sample by the sign
algorithm of the standard:

``w = clip(w + floor((sgn+(e) 2^(-rho) u + 1) / 2))``, where ``rho =
clip(v_min + floor((t - Nx) / t_inc), v_min, v_max)``.

Here ``u`` is the weight's component of the sample's ``U``, ``e`` its
prediction error (section 2.3), and ``sgn+(e)`` is +1 for ``e >= 0`` and -1
otherwise. The standard adds D less the weight resolution to ``rho``, which
is 0 here.

For ``t > 0`` the predicted central difference is ``dhat = W . U``, and
the high-resolution predicted sample is

``sbreve = clip(mod40(dhat + 2^16 (sigma - 4 s_mid)) + 2^18 s_mid + 2^17,
0, 2^18 x 65535 + 2^17)``,

where ``mod40`` wraps to 40 bits two's complement. The double-resolution
predicted sample is ``stilde = floor(sbreve / 2^17)`` and the predicted
sample ``shat = floor(stilde / 2)``. At ``t = 0`` the prediction is
``stilde = 2 s''_{z-1}(0,0)``, or ``2 s_mid`` in band 0.

2.3 Dequantization and representative
-------------------------------------

The bin limit is ``theta = min(floor((shat + m) / (2m + 1)), floor((65535 -
shat + m) / (2m + 1)))``. The mapped residual ``delta`` gives the quantizer
index ``q`` as follows. When ``delta > 2 theta``, ``|q| = delta - theta``,
and ``q`` is positive if the first term of the minimum equals ``theta``.
Otherwise ``q = delta / 2`` for even ``delta`` and ``q = -(delta + 1) / 2``
for odd ``delta``, negated when ``stilde`` is odd. The reconstructed sample
is ``s' = clip(shat + q (2m + 1), 0, 65535)``, and the prediction error is
``e = 2 s' - stilde``.

The first sample of each band (``t = 0``) is coded without quantization.
The block therefore uses ``m = 0`` at ``t = 0`` in the bin limit and in the
dequantization alike. For example, with ``m = 31`` and first samples of
1000 in the band before and 1050 in this band, the bin limit is 1000 and
``delta = 100``, which gives back 1050. With ``m = 31`` in the bin limit it
would be 16, and the sample would come back as 1084.

The sample representative is ``s'' = s'`` at ``t = 0``. For ``t > 0`` it
is ``s'' = floor((stilde'' + 1) / 2)``, with

``stilde'' = floor((4 (2^Theta - phi) (2^16 s' - sgn(q) m psi
2^(16-Theta)) + phi sbreve - 2^17 phi) / 2^(17+Theta))``,

where ``Theta`` is the representative resolution, ``phi`` the damping and
``psi`` the offset of ``QUANT``. With ``phi = psi = 0`` the representative
equals ``s'``. The local sums and differences use ``s''``.

2.4 Hybrid entropy coder
------------------------

The encoder's counter ``Gamma(t)`` depends only on ``t`` and is equal in
every band. ``Gamma(0) = 2^gamma_0``, and it counts up by one a sample.
At the sample after it reaches ``2^gamma* - 1`` it returns to ``2^(gamma* -
1)``, and that sample is a rescale step. Each band has an accumulator
``Sigma_z(t)`` of ``2 + D + gamma*`` bits, at most 29, which adds ``4
delta`` at each sample with ``t >= 1``. At a rescale step the encoder first
writes the accumulator's least significant bit, and the new sum is halved,
rounding up. The updated accumulator selects the
high-entropy code or one of the sixteen low-entropy codes for the sample.
A low-entropy code writes an escape value at once and its output codeword
only when its prefix forms a complete input codeword. The first sample of
a band is written as 16 raw bits. The image tail follows the last sample:
the flush codeword of every code, each band's final accumulator, a 1 bit,
and zero fill to a whole 64-bit word. The thresholds, limits and tables are
those of the standard, section 5.4.3, and stand in
``model/lowentropy_tables.py``.

2.5 Backward decode
-------------------

The decoder reads the segment from its last bit. It skips the zero fill,
takes the 1 marker, reads the Nz final accumulators (band Nz-1 first), and
then the sixteen flush codewords (code 15 first), each of which gives its
code's pending input symbols. It then decodes the residuals from the last
sample to the first. For each residual with ``t >= 1`` it selects the code
from ``Sigma_z(t)`` and ``Gamma(t)`` and reads, in this order:

1. The codeword. A high-entropy codeword gives ``delta`` directly. A
   low-entropy code takes its last pending symbol, or reads one output
   codeword of its table and takes the last symbol of it.
2. The escape value, when the symbol is the escape symbol. The residual is
   the value plus ``L_i + 1``.
3. The rescale bit ``b``, when ``t`` is a rescale step.

The accumulator then steps back to ``Sigma_z(t-1) = Sigma_z(t) - 4
delta``, or to ``2 Sigma_z(t) - b - 4 delta`` at a rescale step. At ``t =
0`` the residual is 16 raw bits.

3 Throughput
============

3.1 Pass 1
----------

The entropy decoder delivers one residual a cycle once the image tail has
been parsed, so a residual beat leaves every two cycles while
``m_resid_tready`` is high. An escape costs no extra cycle, because its
value is decoded speculatively in the same cycle as its codeword (section
4.4).

The input supplies 64 bits a cycle. A residual takes at most 70 bits (a
21-bit codeword, an escape value of ``U_max + D = 48`` bits and the rescale
bit), so the rate of one residual a cycle holds at every U_max for every
segment that carries fewer than 64 bits a residual on average. The window
of section 4.4 keeps that rate through runs of steps of up to 64 bits, and
a longer run waits for the input.

3.2 Pass 2
----------

Each lane reconstructs one sample every six cycles, so the block gives
LANES samples every six cycles, and three lanes give one sample every two
cycles. The lanes work on a band group of LANES consecutive bands of one
line. When lane 0 reaches the end of the line it starts the same line of
the next group at once, so the lanes do not drain between groups. With the
hold of section 3.3, a line takes ``6 G max(Nx, LANES + 2)`` cycles for
every Nz above LANES, where ``G = ceil(Nz / LANES)`` is the number of
groups.

When Nz is not a multiple of LANES, the last group of each line leaves
``LANES G - Nz`` lanes idle for the whole line. The efficiency of pass 2 is
then

``E = Nz / (LANES ceil(Nz / LANES))``.

For example, Nz = 256 gives 99.2% at three lanes and 100% at four, and Nz =
5 gives 83.3% and 62.5%.

3.3 Short lines
---------------

Lane 0 holds the start of a group until the carry word of the group's
first pixel has been written, because the group reads that word back and
the carry memory must never read and write one word in one cycle. The cost
follows from the timing of pixel 0 at three lanes, counted from the cycle
in which lane 0 of the previous group takes it into stage 1 (cycle 0):

* Lane 2 writes the central difference of pixel 0 in cycle 17.
* The three differences are gathered and written to the carry memory by
  cycle 19, read back from cycle 20, and loaded into the history file one
  a cycle, so that lane 0 can read them from about cycle 25.
* All lanes are in the same stage in every cycle, so a group starts only
  on a six-cycle boundary. The first boundary after the round trip is
  cycle 30.

Without the hold, the next group would start in cycle ``6 Nx``. The hold
is therefore ``30 - 6 Nx = (5 - Nx) x 6`` cycles a group for Nx below 5 at
three lanes. At four lanes lane 3 writes in cycle 23, the round trip ends
at about cycle 31, and the hold is ``(6 - Nx) x 6`` cycles a group for Nx
below 6.

The same hold bounds the weight store on short lines. Each group needs
LANES reads and LANES writes of the single-port weight store, which the
hold spreads over at least ``6 (LANES + 2)`` cycles. Without it, four lanes
at Nx = 1 would need 8 accesses in 6 cycles.

3.4 Few bands
-------------

When Nz is at most LANES, a line has one group, and each lane's next band
is its own band. The lanes keep their weights in registers from one line
to the next and neither read nor write the weight store. The first product
of line ``y + 1`` would otherwise need the weights before the end of line
``y`` has written them.
Lanes Nz to LANES-1 stay idle (``E = Nz / LANES``).

With one group, line ``y``'s representatives are needed by line ``y + 1``
soon after they leave the block. The DMA engine must send a representative
on ``s_prev_`` only after it has received and stored it (the interface
specification, section 3.4). The block sends the last sample beat of every
line without waiting for a partner sample, and the lanes that still owe
samples of line ``y`` finish them while lane 0 waits for line ``y``'s
data. The wait is set by the DMA engine's latency, which the block does not
bound.

4 Units and pipeline
====================

4.1 Units
---------

The design has the five units below, one module per file. Every SRAM, clock
gate and synchronizer is placed behind a wrapper.

=================  ===============================  ========  ===========================
Unit               Modules                          Clock     Function
=================  ===============================  ========  ===========================
Entropy decoder    ``hsd_entropy_decoder``          clk       Pass 1 decode
Prediction lanes   ``hsd_lane``, LANES copies       clk       Pass 2 reconstruction
History file       ``hsd_history_file``             clk       Latest central differences
Storage            ``hsd_line_store``,              clk       Previous line, weights,
                   ``hsd_weight_store``,                      differences between groups
                   ``hsd_carry_store``
Control            ``hsd_regbank``,                 reg_clk,  Registers, interrupt, pass
                   ``hsd_control``                  clk       and stream control
=================  ===============================  ========  ===========================

The lanes, the history file and the three stores stand under
``hsd_predictor``, the pass 2 unit. ``hsd_control`` copies the
configuration into its own registers when it takes a start and holds it
for the whole pass.

4.2 Lane pipeline
-----------------

Each sample runs through six stages of one cycle each, and the lane's next
sample enters stage 1 in the cycle after stage 6. The stages are given
below.

=====  ======================================================================
Stage  Work
=====  ======================================================================
1      Read the three spectral operands from the history file. Form the
       local sum and the directional differences from the previous-line
       window and the lane's own last representative.
2      Multiply the three directional weights by their differences
       (signed, about 19 by 19 bits) and reduce the products with the
       central term to a carry-save pair.
3      Multiply the three spectral weights by their differences on the same
       array and reduce them with stage 2's pair. Final addition, reduction
       modulo 2^40, and ``sbreve``, ``stilde`` and ``shat``.
4      Bin limit ``theta``, by a product with the image's reciprocal of
       ``2m + 1``.
5      Unmapping of the residual, whose products with ``2m + 1`` are formed
       before it enters the loop. Dequantization, clipping and the
       prediction error.
6      Sample representative, central difference written to the history
       file, update of the directional weights.
=====  ======================================================================

Each lane has one array of three products and three weight updaters, and
each serves two stages. The spectral weights are updated in the cycle after
stage 6, whether or not a sample enters stage 1 in that cycle. The error
sign, ``rho`` and whether the finished sample had ``t`` of 1 or more are
held from stage 6 for that update, and the spectral weights are read again
only in stage 3. A sample at ``t = 0`` sets all six weights to their
initial values in stage 6, and no spectral update follows it.

At the end of a line the lane writes its weights to the weight store in
the cycle after stage 6, taking the spectral ones from the updaters. The
weights of the lane's next band are read two cycles before that band's
first sample enters stage 1, and loaded at the end of its stage 1. When
the lane goes straight on to the next band, the load falls in the cycle of
the write. When the lane is idle in the next group (Nz not a multiple of
LANES), its next band is its own band on the next line, whose read comes
at that line's start, long after the write.

The reciprocal of ``2m + 1`` is formed once a pass, wide enough to give the
exact quotient for every numerator below 2^17. At ``t = 0`` stages 4 and 5
use ``m = 0``, the lane writes ``4 s''`` into the history file with the
local sum taken as 0, and the weights are set for ``t = 1``.

Lane ``k + 1`` takes pixel ``x`` into stage 1 in the cycle after lane ``k``
has finished it in stage 6. The latency from one band's reconstructed
sample to the next band's at the same pixel is therefore six cycles, through
the history file and without contention. Lane ``k + 1`` runs exactly six
cycles behind lane ``k``, and all lanes are in the same stage in every
cycle. No multiplier can be shared between lanes, and because every product
depends on the previous sample's weights or representative, each lane
carries its own products, three on one array used in two cycles.

4.3 Spectral history file
-------------------------

The history file holds 19-bit central differences as flops and muxes,
without latches. A value written in one cycle can be read by every lane in
the next, and each lane reads its three operands in one cycle. Lane ``k``
writes its own band in stage 6. One extra write port loads the previous
group's last three differences of a pixel from the carry memory, one entry
a cycle, in the three cycles ahead of lane 0. One extra read port gathers
the group's last three differences of a pixel for the carry memory, one
entry a cycle. Bands below ``z = 3`` read only the operands that exist.

The size follows from the lifetimes of the entries. When pixel ``x``
enters stage 1 of lane 0 in cycle ``6x``, its carried entries arrive from
cycle ``6x - 3``, and the gather after the last lane's write ends in cycle
``6x + 6 LANES``. At three lanes a pixel's entries therefore occupy their
slot for about 21 cycles, and with a new pixel every six cycles four pixel
slots are needed. At four lanes a pixel spans 27 cycles, but no single
entry lives more than about 13 cycles from its write to its last read,
since it is read only by the next three bands or by the gather. Each entry
is rewritten by the pixel four places later, 24 cycles after its own write,
so four slots also serve at four lanes. Successive pixels of the sweep take
the slots in turn, also across the ends of lines and groups. The figures
are given below.

====================================  ============  ============
Quantity                              LANES = 3     LANES = 4
====================================  ============  ============
Band slots, 3 carried plus LANES      6             7
Pixel span, ``6 LANES + 3``           21 cycles     27 cycles
Pixel slots                           4             4
Entries                               24            28
Write ports, ``LANES + 1``            4             5
Read ports, ``3 LANES + 1``           10            13
Flops at 19 bits an entry             456           532
====================================  ============  ============

The read muxes and their fan-out to every lane lie on the stage 1 path, so
the history file is placed in the middle of the lanes.

The sign-off reports give the area of the history file, flops and muxes
together, and the worst slack of its read paths at the slow corner.
Synthesis keeps ``hsd_history_file`` as a module of its own, so that no
logic is merged across its border, and writes the flat netlist with the
instance path ``u_predictor.u_history.`` in front of the name of every cell
of the file. The area is then measured on the final layout, by class:

* storage flops, the file's 19-bit entries;
* write muxes, the cells of the file in front of the flops' data inputs;
* read muxes, the cells of the file behind the flops up to the nets that
  leave it;
* decode shared by both, cells that lie in both cones;
* buffers on its nets, the buffers, inverters and delay cells that the
  layout flow adds (without the path in their names) whose input the file
  drives or whose output reaches one of its cells, through other such
  cells.

The read paths are timed on the final extraction at the slow corner, from
the storage flops to the lanes' operand registers and to the carry gather
word apart. Any cell of the path that falls in none of the classes fails
the project's check, as do storage flops other than 19 bits for each entry
of the table above, or a missing class. The figures are given in the runs
record "Run signoff_closure".

4.4 Entropy decoder loop
------------------------

The decoder's loop is one cycle long. From the registered accumulator,
counter and bit window it selects the code of the current residual, takes
the residual from the code's pending symbols or from the window, and steps
the accumulator back. All sixteen low-entropy tables and the high-entropy
code decode the head of the window in every cycle, and the selected result
drives the window shift. Each code's next pending symbol is kept ready in a
register, so that the selection is a mux. The products of the counter with
the sixteen thresholds are formed a cycle ahead, because the counter's next
value is known.

An escape value lies behind its codeword, at an offset equal to the
codeword's length. It is decoded speculatively at the length of each
table's head codeword, in the same cycle. No table leaves an escape symbol
pending after its codeword's last symbol has been taken, so an escape is
never decoded at the window head. These decoders are counted in the loop's
timing, and the window's maximum shift of 70 bits includes them.

The window is 192 bits wide and is refilled from a 64-bit input buffer
whenever it holds 128 bits or fewer, so after a cycle without refill it
holds 129 bits less the last step, and steps of up to 64 bits run at one
a cycle. The decoders read its lowest 70 bits. A step is taken in its own
cycle when the window holds a bound of the step that is known before the
step's length. The bounds are listed below, each with the rescale bit
added. The first is the selected code's longest step. The others are read
from the escape decoders' zero counts at the window head and at every
escape offset from 1 to 21, and hold because U_max is at least 8, or at
least 16 where marked. A step that no bound covers waits one cycle for the
exact check, which happens only near the end of the segment.

==================================================  ==========================
Condition                                           Bound of the step
==================================================  ==========================
High-entropy code                                   U_max + 17
High-entropy code, a one among the first 4 bits     k + 5
High-entropy code, a one among the first 8 bits     k + 9
High-entropy code, a one among the first 16 bits    k + 17 (U_max >= 16)
Low-entropy codeword without escape                 escape reach + 2
Low-entropy escape, U_max zeros at an offset        escape reach + U_max + 17
from 0 to 21
Low-entropy escape, else                            escape reach + U_max + 1
Low-entropy escape, a one among the 8 bits behind   escape reach + 9
every offset from 1 to 21
Low-entropy escape, a one among the 16 bits behind  escape reach + 17
every offset from 1 to 21                           (U_max >= 16)
Pending symbol                                      1
Raw first sample                                    16
==================================================  ==========================

The escape reach of a table is the longest codeword that ends in an
escape. No codeword of a table is more than one bit longer, which the
table generator asserts.
Each band's accumulator of up to 29 bits is kept in the two-port 256x32
SRAM. Accumulator and counter together would need up to 40 bits, but the
counter is equal in every band, so it is kept once in a register. It is
stepped back with ``t`` and reloaded with the value of the line's last
sample at each band change. The accumulator is held as a sum and a carry
word, which keeps the carry chain out of the loop. The band changes every
Nx residuals, so the next bands' accumulators wait in a queue of four
entries. Up to Nz = 5 every band's accumulator stays in that queue and the
SRAM is not used. From Nz = 6 the SRAM is read up to four bands ahead, and
a band's accumulator is written back one cycle after the band ends. A
write-back that is due for reading in the same cycle (Nz of 2 with
one-pixel lines) is bypassed to the queue, so no SRAM word is read and
written in one cycle. The image tail is parsed before the first residual,
and residuals leave two to a 32-bit beat. The residual beats that are still
sent after an error are given in the interface specification, section 5.

5 Memories
==========

The design uses seven SRAM macros of the kit at their full size. They are
listed below with their sizes from the kit's abstracts.

===============================  =====  ========================  ================  ==========
Macro                            Count  Wrapper                   Size (um)         Area (um2)
===============================  =====  ========================  ================  ==========
RM_IHPSG13_2P_256x32_c2_bm_bist  1      ``hsd_sram_2p_256x32``    702.83 x 136.97   96,267
RM_IHPSG13_1P_512x32_c2_bm_bist  2      ``hsd_sram_1p_512x32``    416.64 x 191.34   79,720
RM_IHPSG13_1P_256x64_c2_bm_bist  2      ``hsd_sram_1p_256x64``    784.48 x 118.78   93,181
RM_IHPSG13_2P_512x32_c2_bm_bist  2      ``hsd_sram_2p_512x32``    685.49 x 219.77   150,650
===============================  =====  ========================  ================  ==========

The seven macros take 743,368 um2 and are 4,476 um wide in all. Their use
is given below.

=============  ==============================  ==========================  ================================
Memory         Content                         Width used                  Access
=============  ==============================  ==========================  ================================
Accumulator    One accumulator a band          Up to 29 of 32 bits         One read and one write a band
Line 0, 1      Previous-line representatives   Two 16-bit samples a word   One read and one write every
               of one lane pair, word ``x``                                six cycles
Weight 0, 1    Six weights of a band, one      Six 19-bit weights, 114     One read at a band's line
               128-bit word across the pair    of 128 bits                 start, one write at its end
Carry 0, 1     Last three bands' differences   Three 19-bit differences,   One read and one write every
               of a pixel across the pair      57 of 64 bits               six cycles
=============  ==============================  ==========================  ================================

Each read is captured in a register next to the macro's data pins, so a
wrapper's read data is valid two cycles after the request. The line memory
is single-port, so the stream writes the next group's samples into words
that both lanes of the pair have already read, in the cycles that the reads
leave free. Each wrapper ties ``A_DLY`` and ``B_DLY`` high, holds the BIST
inputs inactive, and holds the memory enables off in scan mode.

The kit's two-port macros give undefined data when one word is read and
written in one cycle, so the design never issues that access. The
accumulator bypasses the written value (section 4.4), and the carry memory
relies on the hold of section 3.3.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

Both clocks enter on the north edge and come from one source. ``clk``
(8.51 ns, 117.5 MHz) clocks the entropy decoder, the lanes, the history
file, the storage and the stream and pass control. ``reg_clk`` (17.02 ns,
58.75 MHz) clocks the register bank and the interrupt. Every rising edge of
``reg_clk`` coincides with a rising edge of ``clk`` at the block's pins.

Paths between the two clocks are synchronous and timed, with one ``clk``
period for setup. Events cross as toggles and settings as levels. The core
copies the configuration into its own registers when a pass starts, so a
register write or a register reset cannot change a pass in progress. The
copy takes no reset, and its load enable becomes a gate of the second
level (section 6.4). The decoder reads the copy in every cycle, but
outside a pass every such read is masked by its idle state, so no port,
status bit or gate latch depends on the copy before the first start.

The crossing paths rely on the two clock pins being aligned. An unpadded
flop-to-flop path between the clocks has about 0.1 ns of hold slack at the
fast corner (a clock-to-output of about 0.15 ns less the 0.05 ns hold
uncertainty), and a skew at the pins takes from it in one direction or the
other. ``reg_clk`` early breaks register-to-core hold, and ``reg_clk`` late
breaks core-to-register hold. The block therefore times its crossing paths
with 0.1 ns added to their setup and hold uncertainty (0.35 ns and 0.15
ns), and hold fixing gives them that margin. The chip must keep the skew of
``reg_clk`` against ``clk`` at the block's pins within +/-100 ps at both
corners, as a chip-level check.

6.2 Resets
----------

Each clock has its own active-low reset, ``rst_n`` for clk and
``reg_rst_n`` for reg_clk. A reset is asserted asynchronously and released
through a two-flop synchronizer in its own domain. Each domain sees the
other's reset as a level, and either reset clears both ends of every toggle
pair, so that no stale event is seen after one domain alone was reset.

An asynchronous assertion must not reach a crossing untimed, because it
could start a pass, tear a configuration copy or report part of a pass.
The assertion of each reset is therefore also sampled in its own clock.
That timed level blocks every crossing in front of its first capture flop,
one cycle before the flops that launch the crossings are cleared, and
those flops are cleared only by the timed levels. No register that an
asynchronous reset clears feeds a launching flop. The results that the
control unit takes at a pass end (the decoder's error flag, cause, error
word and step, and the word count) take no reset. The cause is loaded at
each fault and the others are cleared by the start. The
units' done pulses, which the core reset clears, are sampled by two flops
before the pass state takes the end, so a pass that ends as ``rst_n`` is
asserted is reported whole or not at all. The register bank's held write
flags and its pass flag, which feed the start toggle and the
configuration, are cleared by the register reset's timed level (section
11 gives the check). No event results from a reset. What a reset of one domain
alone does at the ports and registers is given in the interface
specification, section 2. In short, ``rst_n`` alone abandons a pass without
DONE or ERROR and refuses starts while it lasts, and ``reg_rst_n`` alone
leaves a running pass untouched and drops the events in flight.

The minimum reset lengths follow from the sequence below, counted in
``clk`` cycles from the assertion. The reset synchronizers assert at once
and add nothing to it.

========================================================  =====  =========
Step                                                      rst_n  reg_rst_n
========================================================  =====  =========
Assertion sampled through two flops, crossings blocked    2      4
Sources of the crossings cleared, through a registered    2      2
clear
Level registered at the other domain's next edge          2      1
Other domain's ends of the toggles cleared                2      1
Total                                                     8      8
========================================================  =====  =========

The totals are doubled to cover an event handshake or a configuration copy
that was in progress at the assertion, each of which ends within two
``reg_clk`` cycles. The minimum lengths are therefore 16 ``clk`` cycles for
``rst_n`` and 8 ``reg_clk`` cycles for ``reg_rst_n``. The two-flop release
follows the reset and is absorbed in the ready delay of the interface
specification, section 2. No port accepts a transfer while the logic behind
it is in reset.

The core reset leaves its synchronizer through the scan bypass and
reaches 882 reset pins of ``clk`` in release 4.2 through a buffer tree that
the layout builds after placement (``flow/reset_tree.tcl``). Each level
splits its loads in halves across the longer side of their spread until a
group holds at most 8, the kit's fanout limit, and puts a buffer at the
group's centre. The tree has three levels (111, 14 and 2 buffers in
release 4.2), so every flop is three buffers from the synchronizer, and
it holds no register: every
region leaves reset in the same ``clk`` cycle, the second after the
synchronizer's first stage samples ``rst_n`` high. The tree's delay lies in
the recovery and removal paths from ``u_core_reset``, which are timed at
both corners.

6.3 Modes
---------

The block has two modes. In ``func`` the clocks run as in section 6.1 and
``scan_mode`` and ``scan_en`` are low. In ``shift`` the tester drives both
clock pins at 25 MHz (40 ns) with ``scan_mode`` and ``scan_en`` high. The
resets then bypass their synchronizers, and the clock gates are held open
by their test enables. There are eight scan chains, each within one clock
domain, on ``scan_in[7:0]`` and ``scan_out[7:0]``. Scan flops and chains
are inserted after the floorplan and stitched by placement. The scan ports
stand in the RTL with the outputs tied low.

6.4 Clock gates
---------------

Every clock gate is the kit's latch-based integrated gate with a test
enable (``sg13g2_slgcp_1``), held in the wrapper ``hsd_clock_gate``. Its
latch is transparent while the clock is low, so an enable sampled in one
cycle decides whether the next rising edge passes. Every test enable is on
``scan_en``, so that every gate is open in ``shift``, and the functional
enables rule in ``func`` and in capture.

The gates of ``clk`` stand in two levels, and every sink of ``clk``, flops
and SRAM clock pins alike, is behind exactly two gates. This lets the tree
builder balance like branches, so that gated and ungated registers meet
within the skew bound of section 9.

========  ===============================  ===========================================
Level     Gate                             Enable
========  ===============================  ===========================================
1         ``u_decoder_gate``               Pass 1: the start, the decode, the drain
                                           and the status updates
1         ``u_predictor_gate``             Pass 2: the start and every register of
                                           the predictor that can still change
1         ``u_core_gate``                  Always open; pass control, reset
                                           synchronizers and the crossings' ends
2         Inferred by synthesis            A register set's own load enable, for
                                           sets of 8 bits or more
2         Always-open gate of the layout   None; groups of up to 16 sinks that have
                                           no gate of their own, each SRAM with its
                                           capture registers
========  ===============================  ===========================================

The level 1 enables are built from register outputs, so they are ready
early in the cycle. A register behind a level 1 gate keeps its own load
enable in the RTL, and with the gate's enable low every such register
holds its value, in every state (section 11). Synthesis turns the load
enables of the other registers into level 2 gates, which removes the
enable multiplexers in front of their data inputs. It builds no gate for:

- the history file, which stays flops and multiplexers without latches,
- the decoder's window bits and fill, accumulator and code state, whose
  enables are computed late in the same cycle on the decoder's loop: a
  gate's latch closes at the gate's own clock pin, which is earlier than
  its registers' by the gated branch's delay, so such an enable would lose
  that delay from its period,
- the SRAMs' capture registers, which share their SRAM's gate,
- the register bank on ``reg_clk``, which has no gate.

These registers keep their multiplexers and sit behind their unit's level
1 gate and an always-open level 2 gate. ``reg_clk`` has no gate at any
level.

The lanes' stage 6 registers (the weights, the west sample and the held
sign and rho) do take gates. Their data is computed late on the six-cycle
loop, but their enables are the phase count, ``run``, the spectral step
and the weight load at a line start, all register outputs.

Every register whose output is a term of a level 1 enable takes the core
reset, the SRAM wrappers' read flags and the lanes' half-select copies
among them, so every gate's latch holds a known value from the first edge
after reset; behind a closed gate an unreset term would keep its own gate
unknown in a four-state simulation.

The tree builder balances its branches on placement estimates, which do
not see the routes of gated branches round the SRAMs, and the routed
tree of release 3.0 spread over 0.227 ns at the slow corner. A stage after
detailed routing evens it out: after the routed tree's repair it sizes
the drivers of the tree's last levels, and puts a buffer in front of an
early leaf, placed at the leaf's sink pins, until every sink's rising
arrival at the slow corner lies in the trim's window, each round
placed, routed and extracted. It touches no gate and moves no sink to
another branch, so every register keeps its gates (runs record "Release
3.0: clock gating work", section 3.2). The window is 0.125 ns: the timing
ECO and the hold repairs after the trim move arrivals too, by 4 ps on
release 3.0's tree and by 18 ps on release 4.0's deeper one, whose 0.140
ns window ended at 0.158 ns. On release 4.0's final layout the sinks of
``clk`` arrive within 0.137 ns at the slow corner.

7 Error handling
================

The host programs the segment's length W in words before pass 1. A segment
that ends early or late, or that does not decode, stops the pass. The block
then sends no further residual beat, drains the rest of the segment up to
the beat with ``tlast`` or W beats in all, and ends the pass with
``STATUS.ERROR`` and its cause, and with an interrupt when enabled. The
four causes are LENGTH (a ``tlast`` out of place against W), UNDERRUN (the
decode needs bits before the segment's first bit), OVERRUN (bits left over
or no tail marker) and CODEWORD (a result that no valid segment gives), as
defined in the interface specification, section 4. The first cause met ends
the pass.

The reversed codewords of every low-entropy code and flush table form a
complete prefix code, so every window holds a codeword. A corrupt segment
is found instead by what the backward decode cannot give for a valid one:
a residual above 65,535, an accumulator that steps back below zero, or a
low-entropy code that still holds input symbols when the first sample has
been decoded. These raise CODEWORD. Some corruptions (for example in the
low bits of a final accumulator) change residuals without any of these
signs, and are not detected. An accumulator that steps back above its
``2 + D + gamma*`` bits is not checked. The residuals after it are free,
and the pass ends as for any other segment. The register
fields and the pass sequencing are given in the interface specification,
sections 4 and 5. Pass 2 does not check ``tlast`` on its inputs.

8 Floorplan
===========

8.1 Outline
-----------

The die is a 1.4:1 rectangle, wider than it is tall, and the core lies 10
um inside it. The core area is

``A_core = (final standard-cell area + 743,368 um2) / 0.56``,

where the final standard-cell area is that of the routed database after
scan, clock trees, hold cells and repair, and 743,368 um2 is the area of
the seven SRAMs. Each release sizes its outline from complete trials.
Release 3.0's gates freed the enable multiplexers of about 4,500 register
bits, but the always-open gates, the deeper tree and its hold cells took
most of that back, and its core was sized for 1,398,000 um2 of cells.

Release 4.0 aimed at a die 2% smaller, at most 3,822,000 um2, which is a
core of 4,774 sites by 432 rows holding at most 1,352,130 um2 of cells at
56%. The repairs of placement were moved to where the placement has
settled and their margins set from their measured gaps (section 9.1),
the SRAM pins share ties, and the final cells of the trials still came to
1,377,774 to 1,399,808 um2, since the buffers that a stage no longer keeps
come back in another class (runs record "Release 4.0: area work"). Cores
of 4,774 to 4,795 sites also left gcell edges over at the weight channel's
mouth and at carry SRAM 0's corner. The core is sized for 1,388,000 um2 of
cells, and the die goal stays open. The SRAMs keep their places relative
to the core's edges (section 8.2), so the east stacks moved 5.76 um west
and the north ones 3.78 um down with the core's edges.

Release 4.1's bit window of three words (section 4.4) adds about 13,000
um2 at synthesis. Its layouts on release 4.0's core ended at 56.5% and,
on a core sized for 1,410,000 um2, at 1,414,637 um2 of cells and 56.1%
(runs record "Run release_4_1"). The core is sized for 1,420,000 um2 of
cells, 1.5% more area than release 4.0's, and the die goal stays open.

Release 4.2 brings the die back within the outline of 3,914,000 um2. The
configuration copy, the window's word buffer and count and the lanes'
stage 6 weights take level 2 gates (section 6.4), which removes about
12,000 um2 of enable multiplexers at synthesis, and the always-open gates
of level 2 take groups of up to 16 sinks, which halves them. The core is
sized for 1,403,000 um2 of cells, a die of 3,912,687 um2 inside the
outline, and the release's final cells fill it to 55.98% (runs
record "Run release_4_2"). The die goal of 3,822,000 um2 stays open.

The figures of the last four releases are given below.

========================================  ======================  ======================  ======================  ======================
Figure                                    Release 3.0             Release 4.0             Release 4.1             Release 4.2
========================================  ======================  ======================  ======================  ======================
Final standard-cell area                  1,389,689 um2           1,384,485 um2           1,413,096 um2           1,402,119 um2
Area that sizes the core                  1,398,000 um2           1,388,000 um2           1,420,000 um2           1,403,000 um2
SRAM area                                 743,368 um2             743,368 um2             743,368 um2             743,368 um2
Core area at 56%                          3,823,871 um2           3,806,014 um2           3,863,157 um2           3,832,800 um2
Rows and sites                            436 of 4,829            435 of 4,817            439 of 4,853            437 of 4,834
Core                                      2,317.92 x 1,648.08 um  2,312.16 x 1,644.30 um  2,329.44 x 1,659.42 um  2,320.32 x 1,651.86 um
Die                                       2,337.92 x 1,668.08 um  2,332.16 x 1,664.30 um  2,349.44 x 1,679.42 um  2,340.32 x 1,671.86 um
Die area                                  3,899,865 um2           3,881,414 um2           3,945,697 um2           3,912,687 um2
Final utilization                         55.84%                  55.97%                  55.82%                  55.98%
========================================  ======================  ======================  ======================  ======================

At the mission's 33,000 cells of about 19 um2 the core would be about
2.45 mm2, or about 1,850 by 1,320 um.

8.2 Macros
----------

The SRAMs have all their pins on one long edge, and their total width of
4,476 um is more than the two long core edges hold. The weight and carry
pairs are therefore stacked two deep at the east corners. The outer macro
of each stack faces a channel of about 100 um, which holds its capture
registers and carries its wires to the channel's west end. The inner macro
faces the core. Macros keep their poly orientation (R0 or MX). Their places
are given below.

===========  ===========================================  ===========  ==============================
Macro        Place                                        Orientation  Pins face
===========  ===========================================  ===========  ==============================
Accumulator  North edge, west of centre, east of the      R0           South, to the entropy decoder
             north pin field
Weight 0     North-east corner, flush with both edges     R0           South, into its channel
Weight 1     Below weight 0 and its channel               R0           South, to the lanes
Line 0, 1    South edge, from the south-west corner       MX           North, to the lanes and the
                                                                       previous-line stream
Carry 1      South-east corner, flush with both edges     MX           North, into its channel
Carry 0      Above carry 1 and its channel                MX           North, to the history file
===========  ===========================================  ===========  ==============================

Every macro has a keep-out of 20 um on its pin edge and 10 um on its other
edges.

8.3 Logic regions and pins
--------------------------

The logic follows the data flow inwards from the west edge. Pass 1 stream
logic sits on the north half of the west edge, with the entropy decoder
under the accumulator. Pass 2 stream logic sits on the south half of the
west edge next to line memory 0. The lanes fill the centre between the line
memories, weight memory 1 and carry memory 0, with the history file in
their middle. The register bank sits in the north-west corner under the
AXI4-Lite pins.

Global placement starts with each lane and the history file inside a
placement region of its own, given below. Each edge of a region's boxes is
an edge of the core or of a placed SRAM with an offset, so that the boxes
follow the outline, and global placement stops on a box that leaves the
core. A lane holds its named
registers and the unnamed logic whose nearest named load is one of them.
The history file holds its own cells, which synthesis names under its
instance. The fill is the unit's cell area at placement over the
region's area.

========  ==============================  ===========  =====  ===========================
Region    Place                           Area (um2)   Fill   Kept
========  ==============================  ===========  =====  ===========================
Lane 0    North centre, under the         319,732      66%    First placement only
          accumulator and west of
          weight memory 1
Lane 1    East, between the two stacks    381,090      54%    First placement only
Lane 2    South centre, east of the line  339,318      62%    First placement only
          memories
History   Where the three lanes meet      71,817       62%    Whole of placement
========  ==============================  ===========  =====  ===========================

The areas and fills are those of release 4.0's outline (run
``release_4_0``); on release 3.0's the same offsets gave 322,900, 383,500,
344,000 and 72,800 um2.

The lane regions are sized for about 65% of their cells, near the
placement's target density of 62%, so that each lane forms one compact
patch. Lane 1 takes the room between the east stacks, since that room is
the one part of the centre that no other unit needs, and lanes 0 and 2 the
centre north and south of the history file. Their regions are lifted after
the first placement and the placement settles from where it stands, so
that the logic between the units can mix at their borders. Fenced for the
whole placement, the lanes lengthened the wires by 21%, and the settled
placement gave back all but 1% of that while every lane stayed in one
piece (runs record "Release 2.0 placement trials"). The regions leave
bands of 50 um free in front of the SRAM pin keep-outs for the capture
registers, and the mouths of the east channels free too.

The history file keeps its region, so that it stays in one patch where the
lanes meet. The entropy decoder has no region. Its sixteen low-entropy
tables all read the head of the bit window, so their wires are the
densest of the block although their cells are not. Placed for a routing
demand of at most 70% of the capacity instead of 100%, the placement
spreads that logic. The outer SRAM of each east stack sends its wires out
of the west end of its channel and along the west side of the inner SRAM,
so a soft placement blockage 110 um wide keeps cells off that side, from
the channel's far edge to the inner SRAM's pin keep-out. With both, the
global route after the clock tree ends without overflow.

The pins are placed as given below.

=====  =====================================================  =====
Edge   Pins                                                   Count
=====  =====================================================  =====
West   ``s_code_`` 67, ``m_resid_`` 35, ``s_resid_`` 67,      271
       ``s_prev_`` 35, ``m_sample_`` 67
North  AXI4-Lite 98, ``irq``, ``clk``, ``reg_clk``,           103
       ``rst_n``, ``reg_rst_n``
East   ``scan_in`` 8, ``scan_out`` 8, ``scan_en``,            18
       ``scan_mode``
=====  =====================================================  =====

8.4 Layers and supply
---------------------

Signals route on Metal1 to Metal5. The grid uses Metal1 rails, TopMetal1
straps with via stacks down to the rails, and Metal5 straps over the core
and over every SRAM's Metal4 supply pins. The block's supply pins are its
TopMetal1 straps, and TopMetal2 is left to the chip. The static IR drop is
at most 3% on each rail. In a hierarchy this limit is shared out between
the levels, because their drops add. The block is signed off flat as one
level, so the whole 3% applies to its own grid, and the chip shares its
total out between its own levels.

8.5 Spare cells
---------------

Spare gates are placed for later metal-only ECOs. They stand in groups on
the points of a 250 um grid over the core, each at the free place nearest
its point, so that every standard cell has a group within 200 um. The
placement stage stops when a cell lies farther than that from every
group. Each group holds the cells below, with every input tied by the
group's own tie cells and every output open.

==========================  ================  =====
Cell                        Master            Count
==========================  ================  =====
Inverter                    sg13g2_inv_1      2
NAND2                       sg13g2_nand2_1    1
NOR2                        sg13g2_nor2_1     1
Multiplexer                 sg13g2_mux2_1     1
AND-OR-invert               sg13g2_a21oi_1    1
Flop with reset             sg13g2_dfrbpq_1   1
Tie cells                   sg13g2_tielo,     3
                            sg13g2_tiehi
==========================  ================  =====

The spare flop is a plain flop. Its clock pin is on the nearest
always-open gate of the second level (section 6.4), so the clock tree
reaches it two gates from the root like every other sink, its reset is
tied high and its data input low. It is on
no scan chain, and the scan checks know it by its name (``spare_*``). The
spare gates are kept from the timing repairs. Groups, cell count, area and
spacing of the release are given in the integration notes, section 6.

8.6 Metal-only ECO
------------------

A metal-only ECO starts from the released routed layout, whose
``final.def`` must have the released MD5 sum, and changes only spare
cells and wiring. A used spare's inputs leave their tie nets, unused
spares stay tied and no cell is added, removed, moved or resized. The
touched nets are routed on Metal1 to Metal3 in a session in which every
other net is held as fixed wiring, and their wiring is spliced into the
layout, so that no other wire, the clock trunks included, can move. A
frozen net that gains a pin keeps its wiring and gets a branch. Repairs of
timing or antenna ratio use spare cells and wiring only, and a Metal4
jumper is allowed where an antenna rule needs it and is recorded. Via4,
Metal5, TopVia1 and TopMetal1 never change. Release 2.1 was made this way
(runs record "ECO 2").

9 Timing budgets
================

The budgets are derived at the slow corner (1.08 V, 125 C) with 5% OCV and
a setup uncertainty of 0.25 ns. Hold is also checked at the fast corner,
with an uncertainty of 0.05 ns. The block is one level and is timed flat,
so there are no paths across a hierarchy to time apart. The derivations
are given below.

===================  =====================================================  ==============
Path                 Derivation                                             Budget
===================  =====================================================  ==============
Stream ports,        8.51 - 3.4 outside - 0.25 = 4.86 ns, rounded down,     4.8 ns inside
in and out           so that 0.06 ns is kept as margin
AXI4-Lite and        17.02 - 7.7 outside - 0.25 = 9.07 ns, rounded down,    9.0 ns inside
``irq``              so that 0.07 ns is kept
512-word SRAM read   8.26 ns after uncertainty, less a clock-to-output of   0.9 to 1.1 ns
                     6.4 to 6.6 ns derated by 5% (6.72 to 6.93 ns), less    to the capture
                     about 0.4 ns of capture setup and clock derating       register
256-word SRAM read   8.26 - 1.05 x 5.2 - 0.4                                about 2.4 ns
SRAM input hold      Hold of 0.92 to 1.07 ns (slow) and 0.34 to 0.42 ns     one or two
                     (fast) against a launch of about 0.35 ns               delay cells
Lane stage and       8.26 ns after uncertainty, 7.87 ns after 5% OCV,       about 7.3 ns
decoder loop         less about 0.55 ns of clock-to-output and setup        of logic
Clock skew on        Release 2.0's spread over all sinks at the slow        at most
``clk``              corner; gated and ungated sinks alike, each behind     0.155 ns
                     two gates (section 6.4)
Clock gate enable    Registered, or from logic off the critical loops;      setup to the
                     the gate's latch closes at its own clock pin,          gate's pin
                     earlier than its registers' by the branch's delay
===================  =====================================================  ==============

Stage 3 holds the most logic of a lane since it shares the product array
with stage 2. The worst routed path into each lane stage's registers, over
the three lanes, is given below, as the final report stage of the flow
reads it on the flow's own slow-corner extraction, for the layout of
release 2.0 (runs record "Run release_2_0"), with release 1.0's beside it.
Stage 6 includes the spectral weight
update of the cycle after it, whose registers it shares.

============================================  ==========  ===========
Path, by its end registers                    2.0 (ns)    1.0 (ns)
============================================  ==========  ===========
Stage 1, local sums and differences           +0.567      +0.612
Stage 2, directional products                 +1.005      +0.824
Stage 3, spectral products, addition, clip    +0.266      +0.321
Stage 4, bin limit                            +0.313      +0.419
Stage 5, dequantization                       +0.363      +0.512
Stage 6, representative, weights              +0.713      +0.624
Decoder loop                                  +0.070      +0.147
SRAM read data to the capture registers       +0.304      +0.399
============================================  ==========  ===========

The stream ports' first and last registers stand at the west edge. The
SRAM capture registers stand within about 100 um of the data pins. Each of
the about 400 SRAM inputs that logic drives (addresses, data and enables)
gets one or two delay cells, which the size estimate counts. The SRAM
figures come from the kit's timing models and remain estimates of the
specification until the placed trial reports them.

Hold is repaired with both corners loaded after the clock tree, to a
margin of 0.1 ns for the SRAM inputs, and on each routed ECO, and last in a
session with the fast corner alone for each mode. The port budgets count
from the register nearest the mean clock arrival of the corners loaded,
so only a session with the fast corner alone reads the port paths as
sign-off does. That session and the routed ECOs repair to a margin of
0.03 ns, which covers the most that the session reads more hopefully
than sign-off on the same layout, 6.8 ps (runs record "Run release_2_0",
section 4), with room for the routing of its own cells.

9.1 Repair margins
------------------

Each stage that repairs timing reads the wires in its own way, and its
margin covers what that reading sees better than sign-off. The gap of a
reading is measured on a final layout by ``flow/margin_gaps.tcl``: the
layout is timed at one corner alone, once with each reading and once on
the corner's own extraction, and the gap is the reading's slack less the
extraction's, over the 200 endpoints that the extraction reads worst. A
gap above 0 reads the paths better than sign-off. The gaps below were
measured on release 3.0's final layout (mean, and the largest in
brackets), and set the margins of release 4.0.

=====================  =======================  ========================  ========================  =============
Stage                  Reading                  Setup gap, slow (ns)      Hold gap, fast (ns)       Margin (ns)
=====================  =======================  ========================  ========================  =============
Detailed placement     Placement estimate       -0.146 (+0.276)           --                        setup -0.10
Clock tree             Placement estimate       -0.146 (+0.276)           +0.029 (+0.156);          setup -0.10,
                                                                          SRAM inputs +0.059        hold 0.10
                                                                          (+0.231)
Global route           Global-route estimate    +0.202 (+0.502)           +0.010 (+0.071);          setup 0.20 on
                                                                          SRAM inputs +0.023        failing paths,
                                                                          (+0.092)                  hold 0.10
Timing ECO             Nominal extraction       +0.289 (+0.394)           +0.008 (+0.040);          setup 0.40,
                                                                          SRAM inputs +0.022        hold 0.03
                                                                          (+0.044)
ECO on corner wires,   Corner's own             timing table of the       timing table of the       setup 0.05,
fast-corner hold       extraction               release record            release record            hold 0.03
=====================  =======================  ========================  ========================  =============

The placement estimate reads setup worse than the extraction, so the
repairs on it may stop short of 0: the repair adds 1 to 1.5% of the period
of its own for the wires to come, and at a margin of -0.10 ns the trials
kept 19,000 um2 less at detailed placement and 13,000 um2 less behind the
tree than at +0.05 ns. The global-route estimate reads setup 0.20 ns too
well, so its repair keeps that margin, on the failing paths alone: the
full repair to it added 15,000 to 23,000 um2 in trials, and with no setup
repair there the timing ECO added up to 1,050 hold cells and left the slow
corner up to 0.10 ns short. The timing ECO's margin covers the
largest gap of its reading. Hold into the SRAMs keeps 0.1 ns on the
placement and global-route estimates, which covers the mean gap at the
SRAM inputs; every hold repair runs again on extracted wires.

10 Size
=======

The specification's estimate counts 12,000 cells for the entropy decoder,
10,000 for each lane, 4,000 for the history file, and 5,000 for storage,
control and the SRAM hold cells. Of a lane's 10,000 cells its six products
take 6,000, and its reciprocal products, weight updates and about 530 flops
most of the rest. The totals for each lane count are given below, with the
counts of the first synthesis at commit ``7959e51`` (runs record "First
synthesis at LANES 2, 3 and 4").

================================  ============  ============  ============
Total                             LANES = 2     LANES = 3     LANES = 4
================================  ============  ============  ============
Estimate of the specification     41,000        51,000        61,000
Measured at first synthesis       88,841        114,805       144,432
================================  ============  ============  ============

The mission's 33,000 cells cannot be reached at any lane count from 2 to 4.
The decoder and the shared parts alone take about 21,000 cells, and every
lane must carry its own products inside its six-cycle loop, so each
lane adds about 10,000. Two lanes would also leave one line memory and six
macros, against the mission's seven. LANES is therefore set to the one of
3 and 4 whose measured count comes nearest 33,000 at the first synthesis,
and the measured count replaces the estimate, neither padded nor cut.
LANES is 3, and the planned size is 114,805 cells. Each lane measured
about 26,000 cells and the entropy decoder about 26,000, because the kit
has no full-adder cell, so every adder and product bit is built from
simple gates.

That count was 12% over the 99,000 logic cells that the size check
allows. Each lane now uses one array of three products and three weight
updaters in two cycles each (section 4.2), which takes about 5,000 cells
off every lane. The synthesized count at three lanes is given in the runs
record "Lane stages sharing products and weight updaters". The outline
of section 8.1 is sized from the final layout of that netlist.

11 Verification
===============

The reference model in ``model/`` is written in Python. It encodes images
with the predictor and the hybrid coder, runs both decoder passes with the
error causes and ``WORDS_READ`` of pass 1, and packs every stream for 3 and
4 lanes. The test cases in ``tests/cases/`` hold, for each image, the
register writes, the segment beats and the expected beats of all five
streams, all made with the model.

The self-checking testbench ``tb/hsd_tb.sv`` has the twelve runs below,
each selected by ``+test=NAME``. Every run compares every output beat and
register read with the model's expected values.

======================  ==========================================================
Run                     Checks
======================  ==========================================================
workload                Image of 512 x 3 x 12 through both passes with an
                        always-ready sink and always-valid sources
near_lossless           m of 2 and 31 with damping and offset, first samples
                        (``first_sample``, ``nl_m2``, ``nl_m31``)
entropy                 gamma* of 11 and 4 (``gamma11``, ``gamma4``), escapes
                        and the unary limit (``escapes``, ``umax``), and the
                        decode rate at U_max 32 (``escapes``)
short_lines             Nx of 1 to 6 with Nz above LANES, and the group hold
few_bands               Nz of 1, 2 and 3 with Ny of 3 or more, and the
                        previous-line order of section 3.4
wide                    The longest line, up to the top address of every memory
random_flow, seeds 1,2  Random ``tvalid`` and ``tready`` on every stream
axil                    Register map, reset values, strobes, W1C, refused starts
                        and the requests that meet
segment_errors          Truncated, padded, over-long and corrupted segments,
                        with the cause, the drain, ``WORDS_READ`` and ``irq``
reset_alone             Each reset alone after an odd number of events and in
                        mid-pass, then an access in the first cycle after it
reset_min, seed 3       Both resets at minimum length, alone and together, from
                        a random state, asserted in every cycle around a START
                        and a pass end
======================  ==========================================================

The workload run also gives the activity for power. It and the entropy run
print the figures below, and a run fails when a figure exceeds its bound.

========================================  ======================================  =====
Figure line                               Meaning                                 Bound
========================================  ======================================  =====
``FIGURE lane_cycles_per_ksample N``      1000 x cycles from the first to the     6,030
                                          last output sample x LANES / samples
``FIGURE decode_cycles_per_kresidual N``  1000 x cycles from the first to the     1,005
                                          last residual beat / residuals
``FIGURE escape_cycles_per_kresidual N``  As above, on the ``escapes`` segment    1,005
                                          at U_max 32
========================================  ======================================  =====

At the rates of section 3 the workload gives about 6,001 and 1,000, because
its 12 bands fill every group at 3 and 4 lanes and its lines are long.

The clock gates of the entropy decoder and the predictor are checked by a
formal proof rather than by the bench, which cannot reach every state. A
register or SRAM behind ``u_decoder_gate`` or ``u_predictor_gate`` must
keep its value in every state in which the gate's enable is low, whether a
pass reaches that state or not, so that a closed gate never differs from a
free clock. The proof pairs every register of the RTL with the same
register of a copy whose gate wrappers are plain wires, and reads each gate
as the enable of the flops behind it. An SRAM behind a gate passes when its
memory enables are low whenever the gate is closed. ``make gate-proofs``
runs the proof in CI, and ``make gate-proofs-selftest`` plants a fault that
drops one term of the decoder's clock request, which the proof must find.

The resets' reach into the crossings of section 6.2 is checked on the RTL.
``make check-reset-crossing`` takes as launching every flop whose output
reaches a flop of the other clock through logic alone, and fails where a
register that either asynchronous reset clears reaches the data or enable
of a launching flop. ``make check-reset-crossing-selftest`` plants release
4.0's asynchronous clears of the pass results, the held write flags and the
pass flag, which the check must list by name. The control unit bench
sweeps pass 1 ends across a register reset of minimum length and holds
DONE, ERROR, CAUSE, ``WORDS_READ`` and ``ERROR_WORD`` to one outcome
(interface specification, section 2).
