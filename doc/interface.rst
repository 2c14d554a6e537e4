.. ============================================================================
.. interface.rst   Ports, streams and registers of hsd_top
.. ============================================================================

====================================
HSD decoder: ports and registers
====================================

The decoder ``hsd_top`` reconstructs CCSDS 123.0-B-2 images compressed with
the hybrid entropy coder, in two passes that the chip's DMA engine runs. In
pass 1 (decode) the block reads one compressed segment, last word first, and
returns the mapped residuals in reverse sample order. In pass 2
(reconstruct) the block reads the residuals in forward order together with
the previous line's sample representatives, and returns the reconstructed
samples and their representatives. One pass runs at a time. This document
gives everything that can be seen at the ports and registers of releases
4.1 and 4.2; section 4 gives the ``ID`` value of each release and the
registers that each release has. The algorithm and the image parameters
are those of the specification, sections 1 and 2.

1 Ports
=======

All ports are listed below. Every stream is AXI4-Stream on ``clk``. The
AXI4-Lite slave and the interrupt are on ``reg_clk``.

==================  =====  =========  ====================================
Port                Width  Direction  Function
==================  =====  =========  ====================================
``clk``             1      in         Core clock, 117.5 MHz
``reg_clk``         1      in         Register clock, 58.75 MHz
``rst_n``           1      in         Core reset, active low
``reg_rst_n``       1      in         Register reset, active low
``s_code_*``        64     in         Compressed segment, last word first
``m_resid_*``       32     out        Mapped residuals, reverse order
``s_resid_*``       64     in         Mapped residuals, group-interleaved
``s_prev_*``        32     in         Previous-line representatives
``m_sample_*``      64     out        Reconstructed samples
``s_axil_*``        32     in/out     AXI4-Lite slave, 8-bit byte address
``irq``             1      out        Interrupt, active high level
``scan_en``         1      in         Scan shift enable
``scan_mode``       1      in         Scan test mode
``scan_in``         8      in         Scan chain inputs
``scan_out``        8      out        Scan chain outputs
==================  =====  =========  ====================================

Each stream has ``_tdata``, ``_tvalid``, ``_tready`` and ``_tlast``. A beat
is transferred in a ``clk`` cycle in which ``tvalid`` and ``tready`` are
both high. The block never makes ``tvalid`` depend on ``tready``, and holds
``tdata`` and ``tlast`` stable while ``tvalid`` is high without
``tready``. The AXI4-Lite port has the AW, W, B, AR and R channels without
``prot`` signals. ``bresp`` and ``rresp`` are always 0 (OKAY).

The scan ports carry no function in normal operation, in which
``scan_en`` and ``scan_mode`` are held low. ``scan_out`` reads 0 in the
RTL. Once the chains are inserted in the layout, each ``scan_out`` bit
carries the last flop of its chain, and its value has no meaning outside
scan test.

2 Clocks and resets
===================

Both clocks come from one source. Every rising edge of ``reg_clk``
coincides with a rising edge of ``clk`` at the block's pins, and ``reg_clk``
has half the frequency of ``clk``.

Each clock has its own reset. A reset is asserted asynchronously and
released through a two-flop synchronizer in its own domain. The
assertion is also registered in its own clock, and that timed level blocks
every crossing before its first capture flop before the event flops are
cleared. The minimum reset lengths below cover the synchronizers, the
blocking level, the event handshakes between the domains and the
configuration copy.

==============  ==============  ==========================================
Reset           Minimum length  Effect
==============  ==============  ==========================================
``rst_n``       16 ``clk``      Core: both passes stop, all stream
                cycles          ``tready`` and ``tvalid`` go low, the
                                decoder and lane state is cleared
``reg_rst_n``   8 ``reg_clk``   Register bank: every register returns to
                cycles          its reset value, ``irq`` goes low, the
                                AXI4-Lite ready and valid signals go low
==============  ==============  ==========================================

A reset of one domain alone acts as follows.

* ``rst_n`` alone abandons a pass in progress. No residual or sample beat
  is sent after the reset, and the pass raises no DONE or ERROR event. A
  pass that has sent its last beat but has not yet set DONE when ``rst_n``
  is asserted is reported whole, with its ERROR, CAUSE, ``WORDS_READ`` and
  ``ERROR_WORD``, or not at all.
  While the core is in reset, ``STATUS.CORE_RESET`` reads 1 and a START
  written to ``CONTROL`` is refused with ``STATUS.REFUSED``. The register
  values are kept. ``STATUS.CORE_RESET`` follows ``rst_n`` within 3
  ``reg_clk`` cycles of each edge, and ``STATUS.BUSY`` reads 0 while it is
  1. A START taken before ``STATUS.CORE_RESET`` rises is abandoned like a
  running pass.
* ``reg_rst_n`` alone does not change a pass in progress, because the core
  copies its configuration when the pass starts. A START whose AW and W
  handshakes were both taken before ``reg_rst_n`` is asserted may still
  start its pass, without a write response. A pass that ends while
  ``reg_rst_n`` is asserted ends without DONE or ERROR. One that ends
  within 4 ``reg_clk`` cycles after the release is reported or not, and a
  later end is reported normally. Until the pass ends, ``STATUS.BUSY``
  reads 1. After the release, ``STATUS.PASS`` reads 0 until a running pass
  is seen, and then shows that pass, also once it has ended unreported.
* No reset of either domain creates an event. A pass is never started, and
  DONE, ERROR or REFUSED is never raised, by a reset alone.
* ``ERROR_WORD`` follows ``WORDS_READ``: ``rst_n`` alone keeps it and
  ``reg_rst_n`` alone returns it to 0 (section 4.1).

No port accepts a transfer while the logic behind it is in reset. After a
reset is released, every ``tready``, ``awready``, ``wready`` and ``arready``
stays low for up to 4 cycles of its clock. A transfer offered in the first
cycle after the release is accepted once its ready rises.

3 Streams
=========

The orders below use the image's sample ``(x, y, z)``, with ``x`` from 0 to
Nx-1, ``y`` from 0 to Ny-1 and ``z`` from 0 to Nz-1. The encoding order is
band-interleaved by line, so sample ``(x, y, z)`` has position
``p = (y * Nz + z) * Nx + x``, and N = Nx * Ny * Nz is the number of
samples. LANES is read from ``CONFIG.LANES``. A band group ``g`` holds the
bands ``g * LANES`` to ``g * LANES + LANES - 1`` that exist, and a line
has G = ceil(Nz / LANES) groups.

An input stream holds ``tready`` low while no pass that reads it runs, so a
beat offered before the START waits for it.

3.1 Compressed segment in (``s_code_``)
---------------------------------------

The segment is the body of one compressed image, without its header, as a
bit string ``b[0]`` to ``b[B-1]`` in the encoder's output order, followed by
fewer than 64 zero fill bits to a whole number W of 64-bit words. Word ``w``
holds ``b[64w]`` in ``tdata[63]`` down to ``b[64w+63]`` in ``tdata[0]``. The
words are sent last first: beat ``k`` carries word ``W-1-k``, and ``tlast``
is high on beat ``W-1`` (word 0). W is programmed in ``SEGMENT_WORDS``
before the pass starts.

3.2 Mapped residuals out (``m_resid_``)
---------------------------------------

The residuals leave in reverse encoding order. Residual ``r`` (from 0 to
N-1) is the mapped quantizer index of the sample at position ``N-1-r``.
Beat ``j`` carries residual ``2j`` in ``tdata[15:0]`` and residual ``2j+1``
in ``tdata[31:16]``. When N is odd, ``tdata[31:16]`` of the last beat is 0.
``tlast`` is high on the last beat of the pass.

3.3 Mapped residuals in (``s_resid_``)
--------------------------------------

The residuals arrive in forward order, interleaved by band group. For each
line ``y`` in turn, for each group ``g``, for each ``x``, the residuals of
the group's bands follow in band order. Four residuals go in a beat, the
first in ``tdata[15:0]`` and the fourth in ``tdata[63:48]``. Each line
starts in a new beat. The unused slots of a line's last beat are 0, and
``tlast`` is high on the last beat of every line.

3.4 Previous-line representatives in (``s_prev_``)
--------------------------------------------------

Line ``y`` (for ``y`` of 1 or more) needs the sample representatives of line
``y-1``. They arrive in the order in which the lanes read them: for each
line ``y`` from 1 to Ny-1, for each group ``g``, for each ``x``, one beat for
each lane pair ``p`` (from 0 to ceil(LANES/2)-1). The beat carries the
representative of band ``g * LANES + 2p`` at ``(x, y-1)`` in ``tdata[15:0]``
and that of band ``g * LANES + 2p + 1`` in ``tdata[31:16]``. A half whose
band does not exist in the group is 0. ``tlast`` is high on the last beat
of each line's data. Line 0 has no previous-line data.

The DMA engine must send a representative only after it has received it
on ``m_sample_`` and stored it. With one band group (Nz at most LANES), the
representatives of line ``y-1`` are needed soon after they leave the block.
The block sends each line's last sample beat without waiting for a partner
sample, and the lanes that still owe samples of a line finish them while
lane 0 waits for line ``y``'s data, so this order never stalls the pass.

3.5 Samples out (``m_sample_``)
-------------------------------

Samples leave in the order of ``s_resid_``: for each line, for each group,
for each ``x``, the group's bands in order. Each sample is its
reconstructed value (the clipped quantizer bin centre) and its sample
representative. Two samples go in a beat.

==========  ====================================================
Bits        Content
==========  ====================================================
``15:0``    Reconstructed value of the first sample
``31:16``   Representative of the first sample
``47:32``   Reconstructed value of the second sample
``63:48``   Representative of the second sample
==========  ====================================================

Each line starts in a new beat. When a line holds an odd number of
samples, ``tdata[63:32]`` of its last beat is 0. ``tlast`` is high on the
last beat of every line.

4 Registers
===========

The registers are 32 bits wide at word-aligned byte addresses. Address bits
1 and 0 are ignored. Byte strobes are honoured on every writable register. A start bit in
``CONTROL`` or a flag in ``STATUS`` acts only when the byte that holds it
is written.
Unmapped addresses read 0 and ignore writes. The map is given below.

=======  =================  ===========  ============  ========================
Offset   Name               Access       Reset value   Function
=======  =================  ===========  ============  ========================
0x00     ``ID``             RO           0x4853_4406   Block identifier
0x04     ``CONFIG``         RO           LANES         Build parameters
0x08     ``CONTROL``        WO, reads 0  0             Pass start commands
0x0C     ``STATUS``         RO/W1C       0             Pass state and events
0x10     ``IRQ_ENABLE``     RW           0             Interrupt enables
0x14     ``IMAGE_X``        RW           0x0000_0001   Nx
0x18     ``IMAGE_Y``        RW           0x0000_0001   Ny
0x1C     ``IMAGE_Z``        RW           0x0000_0001   Nz
0x20     ``QUANT``          RW           0             Error limit, representative
0x24     ``WEIGHT``         RW           0x0000_0695   Weight update
0x28     ``ENTROPY``        RW           0x0000_6110   Hybrid coder
0x2C     ``SEGMENT_WORDS``  RW           0             Segment length in words
0x30     ``WORDS_READ``     RO           0             Words taken in pass 1
0x34     ``ERROR_WORD``     RO           0             Error position of pass 1
0x38     ``IRQ_STATUS``     RO           0             Enabled events
=======  =================  ===========  ============  ========================

The ``ID`` value of each release, and whether it has ``ERROR_WORD`` and
``IRQ_STATUS``, are given below. An address that a release lacks is
unmapped there and reads 0.

=======  ============  ==============  ==============
Release  ``ID``        ``ERROR_WORD``  ``IRQ_STATUS``
=======  ============  ==============  ==============
1.0      0x4853_4401   Absent          Absent
1.1      0x4853_4401   Present         Absent
2.0      0x4853_4402   Present         Absent
2.1      0x4853_4403   Present         Present
3.0      0x4853_4404   Present         Present
4.0      0x4853_4405   Present         Present
4.1      0x4853_4406   Present         Present
4.2      0x4853_4406   Present         Present
=======  ============  ==============  ==============

A host tells releases 2.0 to 4.1 from each other and from releases
1.0 and 1.1 by ``ID``, but cannot tell release 1.0 from release 1.1, or
release 4.1 from release 4.2, by it. Releases 4.1 and 4.2 behave alike at
every port and register. On
release 1.0 a host reads 0 at 0x34, the value of a pass without error.

The fields are listed below. Bits not listed read 0 and ignore writes.

===================  =======  ============================================
Field                Bits     Meaning
===================  =======  ============================================
CONFIG.LANES         2:0      Number of prediction lanes (3 or 4)
CONTROL.DECODE       0        Write 1 to start pass 1
CONTROL.RECONSTRUCT  1        Write 1 to start pass 2
STATUS.BUSY          0        A pass is running (RO)
STATUS.PASS          1        Pass of the running or last pass, 0 or 1
                              for pass 1 or 2 (RO)
STATUS.CORE_RESET    2        The core is in reset (RO)
STATUS.DONE          8        A pass ended (W1C)
STATUS.ERROR         9        Pass 1 ended on an error (W1C)
STATUS.REFUSED       10       A start was refused (W1C)
STATUS.CAUSE         13:12    Cause of the last pass 1 that ended on an
                              error (RO), table below. A pass without
                              error leaves it unchanged
IRQ_ENABLE.DONE      0        Interrupt on STATUS.DONE
IRQ_ENABLE.ERROR     1        Interrupt on STATUS.ERROR
IRQ_ENABLE.REFUSED   2        Interrupt on STATUS.REFUSED
IMAGE_X.NX           9:0      Nx, 1 to 512
IMAGE_Y.NY           15:0     Ny, 1 to 65,535
IMAGE_Z.NZ           8:0      Nz, 1 to 256
QUANT.M              4:0      Absolute error limit m, 0 to 31
QUANT.THETA          10:8     Representative resolution, 0 to 4
QUANT.PHI            15:12    Damping, below 2^THETA
QUANT.PSI            19:16    Offset, below 2^THETA
WEIGHT.VMIN          3:0      v_min + 6, 0 to 15
WEIGHT.VMAX          7:4      v_max + 6, VMIN to 15
WEIGHT.TINC          11:8     log2 of t_inc, 4 to 11
ENTROPY.UMAX         5:0      Unary length limit U_max, 8 to 32
ENTROPY.GAMMA0       11:8     Initial count exponent, 1 to 8
ENTROPY.GAMMASTAR    15:12    Rescaling counter size, max(4, GAMMA0+1)
                              to 11
SEGMENT_WORDS        31:0     W, 1 or more
WORDS_READ           31:0     Segment words taken by the last pass 1
ERROR_WORD           31:0     Position of the word at which the last pass 1
                              stopped on an error, 0 when it ended without
                              one (section 4.1)
IRQ_STATUS.DONE      0        STATUS.DONE and IRQ_ENABLE.DONE (RO)
IRQ_STATUS.ERROR     1        STATUS.ERROR and IRQ_ENABLE.ERROR (RO)
IRQ_STATUS.REFUSED   2        STATUS.REFUSED and IRQ_ENABLE.REFUSED (RO)
===================  =======  ============================================

The error causes are listed below.

=====  ==========  ========================================================
Cause  Name        Condition
=====  ==========  ========================================================
0      LENGTH      ``tlast`` came on another beat than beat W-1, or beat
                   W-1 came without ``tlast`` and a step needs its bits
1      UNDERRUN    The decode needed bits before ``b[0]``
2      OVERRUN     Bits were left before the first residual's codeword
                   once every residual was decoded, also when the bits
                   left lie only in a beat W-1 that came without
                   ``tlast`` (position W), or the last word (beat 0)
                   holds no tail marker
3      CODEWORD    A decoded residual exceeded 65,535, an accumulator
                   stepped back below zero, or a low-entropy code still
                   held input symbols when the first sample was decoded
=====  ==========  ========================================================

4.1 Error position (``ERROR_WORD``)
-----------------------------------

``ERROR_WORD`` is loaded at the end of every pass 1, together with
``WORDS_READ``, with 0 when the pass ended without an error and the error
position otherwise. A refused start and pass 2 leave it unchanged. It is a
function of the segment and the configuration alone, whatever the timing
of ``s_code_tvalid`` and ``m_resid_tready``.

Positions count the segment words in the order they are taken, 1 for the
first word taken, which is the segment's last word (word W-1 of section
3.1). Position ``p`` is word W-p of the segment.

* LENGTH: the position of the faulty beat. It is always the last beat
  taken, so ``ERROR_WORD`` equals ``WORDS_READ``.
* UNDERRUN, OVERRUN and CODEWORD: the word that holds the next bit the
  decoder would read when it stops, floor(c / 64) + 1 for c segment bits
  read, counting the zero fill bits. When every bit was read it is W + 1.

The decoder reads the segment in steps, each taken whole or not at all:
the search for the tail marker in the first word taken, each final
accumulator, each flushed prefix, and then each residual with its
codeword, its escape value and its rescale bit. c counts the bits of the
steps taken. Hence:

* A step that needs bits beyond the segment stops at its own first bit
  (UNDERRUN, or LENGTH where the bits lie in a faulty beat).
* A first word taken without a tail marker stops at c = 0, position 1
  (OVERRUN).
* A residual above 65,535 or an accumulator that steps back below zero is
  found after its step is taken, rescale bit included, and c counts that
  step (CODEWORD). A residual above 65,535 whose rescale bit lies beyond
  the segment or in a faulty beat stops at the step's first bit instead,
  since the step is not taken whole. Its cause is CODEWORD and not
  UNDERRUN or LENGTH, because the residual is decoded before its rescale
  bit is needed, and the first cause met ends the pass.
* Bits left over once the first residual is decoded stop at the end of
  the last step (OVERRUN). A low-entropy code still holding input symbols
  is found once every bit is read, at W + 1 (CODEWORD).
* No CODEWORD can stop in word 1. The shortest tail, the marker, one
  accumulator of 22 bits and the 16 flush codewords of 44 bits at least,
  ends beyond it, so word 2 is the first word in which a residual step
  starts.

The positions below are those of the test cases named in the table, from
the reference model. The register read the same values in the
testbench's ``segment_errors`` run on the RTL of release 1.1, and in that
run on the RTL of release 2.0. The cases err_rescale_beyond and
err_rescale_length were added after release 1.1's sign-off run, with the
RTL unchanged, and are part of the run on release 2.0.

============================================  ========  =====  =====  ==================
Stop                                          Cause     W      Value  Test case
============================================  ========  =====  =====  ==================
Beat 0 carries ``tlast``, W above 1           LENGTH    33     1      err_length_first
``tlast`` one beat early                      LENGTH    34     33     err_length
Beat W-1 without ``tlast``                    LENGTH    33     33     err_length_last
Final accumulator short, one word sent        UNDERRUN  1      1      err_underrun_first
Three words missing                           UNDERRUN  30     30     err_truncated
Step needed after every bit was read          UNDERRUN  8      9      err_underrun_end
No tail marker in the first word taken        OVERRUN   34     1      err_padded
A whole word left over                        OVERRUN   34     34     err_overlong
Earliest word a CODEWORD can stop in          CODEWORD  8      2      err_codeword_first
Found by the staged check in word W           CODEWORD  8      8      err_codeword_last
Staged check after a residual whose step      CODEWORD  8      3      err_boundary
runs from word 2 into word 3
Staged check on a rescale step whose          CODEWORD  6      7      err_rescale
rescale bit is the segment's last bit
(6 without that bit)
Staged check on a residual that reads no      CODEWORD  5      5      err_pending_step
bit, a symbol its code still held
Residual above 65,535 whose codeword ends     CODEWORD  8      8      err_rescale_beyond
at b[0], rescale bit beyond the segment
(9 if the step were taken)
Residual above 65,535 whose rescale bit lies  CODEWORD  9      8      err_rescale_length
in a faulty beat, beat W-1 without ``tlast``
Low-entropy code still holding symbols,       CODEWORD  8      9      err_corrupt
every bit read
Every bit read at the largest W               any but   2^32   0
                                              LENGTH    - 1
============================================  ========  =====  =====  ==================

At the largest W, 2^32 - 1, a stop after every bit is read gives W + 1 =
2^32, which wraps to 0 in 32 bits. The host tells it from a pass without
error by ``STATUS.ERROR``. That value comes from the reference model's
self-check; no segment of that length was simulated. On release 1.0 the
register reads 0 after an error as well, so on a block whose ``ID`` reads
0x4853_4401 (release 1.0 or 1.1) a 0 with ``STATUS.ERROR`` set means
either release 1.0 or this wrap.

A reset of one domain alone acts on ``ERROR_WORD`` as on ``WORDS_READ``
(section 2): ``rst_n`` alone keeps it, and a pass 1 abandoned by ``rst_n``
does not load it, so it keeps the value of the last pass 1 that ended.
``reg_rst_n`` alone returns it to 0. A pass 1 that runs through
``reg_rst_n`` loads it when its end is reported with DONE, and otherwise
leaves it at 0. A pass 2 that runs through ``reg_rst_n`` leaves it at 0.

5 Pass sequencing
=================

The host programs the image registers and then writes ``CONTROL``. The
core copies the configuration in the cycle in which it takes the start. A
register write taken after the START's write response never changes the
pass that it starts. ``STATUS.BUSY`` rises within 8 ``reg_clk`` cycles of
the write response.

A start is refused, and ``STATUS.REFUSED`` is set, when any of these holds:
a pass is running, the core is in reset, both start bits are written
together, or a field of ``IMAGE_X``, ``IMAGE_Y``, ``IMAGE_Z``, ``QUANT``,
``WEIGHT``, ``ENTROPY`` or ``SEGMENT_WORDS`` is out of its range. Every
field is checked whichever pass is started. A pass is running, for this
check, while ``STATUS.BUSY`` reads 1, which lasts until the edge at which
its DONE is set, a few cycles after its last beat. A refused start changes
nothing else.

Pass 1 ends when the last residual beat has been taken, or after an error.
On an error the block sends no further residual beat. When OVERRUN or
CODEWORD is found after the last residual, every beat that holds two
residuals is still sent, the last without ``tlast``. With N odd, the last
residual, alone in its beat, is not sent. The block takes and drops the
rest of the segment until it has taken the beat with ``tlast`` or W beats
in all, and then ends the pass with ``STATUS.ERROR`` and ``STATUS.CAUSE``
set. Pass 2 ends when the last sample beat has been taken. At the end of
every pass, ``STATUS.BUSY`` falls and ``STATUS.DONE`` is set at the same
``reg_clk`` edge. Pass 2 does not check ``tlast`` on its inputs.

6 Interrupt
===========

``irq`` is a registered level on ``reg_clk``. It is high while any of
``STATUS.DONE``, ``STATUS.ERROR`` and ``STATUS.REFUSED`` is set together with
its enable in ``IRQ_ENABLE``. Writing 1 to a flag in ``STATUS`` clears it.
``irq`` changes at the ``reg_clk`` edge at which a flag or enable changes,
so it falls at the edge at which a W1C clears the last enabled flag.

From release 2.1 on, the interrupt handler reads the cause from ``IRQ_STATUS``,
whose three bits are the products that ``irq`` ORs, so ``irq`` is high
exactly when ``IRQ_STATUS`` is not 0. ``IRQ_STATUS`` reads the flags and
enables through the same read path as ``STATUS``, so both registers give
the values of the same ``reg_clk`` edge. Writes to 0x38 are ignored.

7 Requests that meet
====================

The outcome is fixed wherever two requests can meet on one address or
resource, as listed below.

==========================================  ===============================
Case                                        Outcome
==========================================  ===============================
Read and write of one register taken in     The read returns the value
the same cycle                              before the write
AW before W, or W before AW                 Either order is accepted. The
                                            register changes at the
                                            ``reg_clk`` edge after the
                                            later of the AW and W
                                            handshakes, the edge after
                                            which ``bvalid`` is high. A
                                            read taken at that edge or
                                            earlier returns the value
                                            before the write. The next AW
                                            and W are taken after the B
                                            handshake
A new AR before the R handshake             Not taken: ``arready`` is low
                                            while a read response waits
W1C of a flag in the cycle in which the     The flag stays set
core raises it again
Read of ``ERROR_WORD`` taken in the         The read returns the value
``reg_clk`` cycle in which the end of       before the load. The load and
pass 1 loads it                             ``STATUS.DONE`` take effect at
                                            the same edge, so a read taken
                                            after ``DONE`` is seen returns
                                            the new value
Read of ``IRQ_STATUS`` taken in the cycle   The read returns the products
of a W1C write to ``STATUS``, an            of the flags and enables
``IRQ_ENABLE`` write, a flag raised at the  before that edge
end of a pass or by a refused start
Read of ``IRQ_STATUS`` in the first cycle   The read returns 0, since the
after the register reset ends               flags and enables reset to 0
START during a pass                         Refused, the pass goes on
START while the core is in reset            Refused
START with both bits                        Refused
Register write during a pass                Stored, used by the next pass
Accumulator SRAM word read and written in   Never issued: the written value
one cycle                                   is bypassed to the read
Carry SRAM word read and written in one     Never issued: a band group
cycle                                       starts only after the carry
                                            word of its first pixel is
                                            written
==========================================  ===============================

8 Throughput
============

Pass 1 decodes one residual a cycle, so a residual beat leaves every two
cycles while ``m_resid_tready`` is high, after the image tail has been
parsed. Pass 2 reconstructs one sample every six cycles in each lane, or
LANES samples every six cycles. The costs of short lines, of Nz not a
multiple of LANES and of Nz at most LANES are given in the specification,
section 3.
