.. ============================================================================
.. integration.rst   Notes for integrating hsd_top into the chip
.. ============================================================================

==============================
HSD decoder: integration notes
==============================

The decoder is delivered as one hard macro, ``hsd_top``, in IHP SG13G2. It
sits beside the downlink deframer, the DRAM controller and the host
interface, and the chip's DMA engine feeds both of its passes. These notes
give what the chip needs beyond the interface specification: the views,
the pins, the clocks and their insertion delay, the port budgets, the
resets, scan and spare cells, the supply and the block's state of sign-off.

These notes describe release 4.2, a new layout from synthesis of release
4.1's function with more registers behind clock gates, in a die 0.84%
smaller than release 4.1's that lies inside the outline of 3,914,000 um2
(specification, sections 6.4 and 8.1). Pass 1 decodes one residual a
cycle at U_max 32 through a bit window of 192 bits, and the pass results
reach the register bank without an asynchronous clear (specification,
sections 3.1, 4.4 and 6.2). ``ID`` reads 0x4853_4406, as in release 4.1
(interface specification, section 4), and the SRAM wrappers' read flags
take the core reset, so every clock gate's latch is known after reset.
``IRQ_STATUS`` at 0x38 is part of the register bank. ``clk`` is gated in
two levels (specification, section 6.4), and the core reset reaches its
flops through a buffer tree (specification, section 6.2). Sections 1 to
10 describe release 3.0 and name the run record that gives each figure.
Section 14 gives what release 4.0 changed at the block's edge, section 15
what release 4.1 changed against release 4.0, and section 16 what release
4.2 changes against release 4.1, with the figures of release 4.2's final
layout. Section 11 lists what changed at the block's edge from release
1.1 to 2.0, section 12 what release 2.1 changed, and section 13 what
release 3.0 changed against release 2.1. The README gives the commit of
each release and whether it is signed off.

1 Views
=======

The hand-off views are built from the repository by make. None of them is
committed, so every view can be rebuilt from a clean checkout with the
installed tools. ``make views`` writes them into ``build/hsd/views/``;
``make check-views`` then checks the folder as it is handed off (section
9).

=====================  ================  =======================  ==========================================
View                   File              Corner                   Built by
=====================  ================  =======================  ==========================================
GDS                    ``hsd_top.gds``   none                     ``make gds``, copied by ``make views``:
                                                                  the routed DEF streamed with the cells'
                                                                  and the seven SRAMs' layouts merged
LEF abstract           ``hsd_top.lef``   none                     ``make views``, slow-corner session
Netlist                ``hsd_top.v``     none                     ``make views``, slow-corner session
Liberty, slow          ``hsd_top.slow    1.08 V, 125 C            ``make views``, a session with the slow
                       .lib``                                     corner alone loaded
Liberty, fast          ``hsd_top.fast    1.32 V, -40 C (SRAMs     ``make views``, a session with the fast
                       .lib``            -55 C)                   corner alone loaded
SPEF, slow             ``hsd_top.slow    1.08 V, 125 C, wire      ``make views``, slow-corner session
                       .spef``           capacitance x 1.12
SPEF, fast             ``hsd_top.fast    1.32 V, -40 C, wire      ``make views``, fast-corner session
                       .spef``           capacitance x 0.88
SDC, func              ``hsd_top.func    both                     ``make views``: the func constraints read
                       .sdc``                                     on the final layout with both corners
SDC, shift             ``hsd_top.shift   both                     ``make views``: the shift constraints, as
                       .sdc``                                     above
=====================  ================  =======================  ==========================================

The Liberty models are written from the func constraints without their
driving cells, since a driving cell would be counted into every arc of the
model. Each corner is written in a session of its own: with both corners
loaded, the fast model would take the slow corner's clock-to-output and
hide hold misses at the chip. The SPEF files are the extraction of the
final layout with the wire capacitance of each corner, as sign-off reads
them.

2 Pins, layers and supply
=========================

The abstract is 2,338.00 by 1,669.42 um. The die inside it runs from
(0.08, 1.34) to (2,338.00, 1,669.42) um in the block's coordinates, which
the GDS, the LEF and the DEF share. The abstract's outline starts at the
coordinate origin, so a strip of 0.08 um on the west and 1.34 um on the
south lies inside the abstract and outside the drawn die.

The signal pins are placed as given below, each by the lower-left corner
of its shape (runs record "Run release_3_0"). Every pin is one shape,
0.20 by 0.72 um on Metal2 or 0.72 by 0.20 um on Metal3.

=====  ======  =====  =====================================================
Edge   Layer   Pins   Ports, from the west or north end
=====  ======  =====  =====================================================
North  Metal2  103    ``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]`` (x
                      15.8 to 18.7 um), ``s_axil_bresp``, ``s_axil_rresp``
                      (x 350.9 to 355.7), ``s_axil_wvalid``,
                      ``s_axil_wstrb``, ``s_axil_wready`` (x 360.5 to
                      365.3), ``s_axil_wdata`` (x 366.2 to 414.2) with
                      the other handshakes, ``s_axil_araddr[7:6]`` (x
                      376.8 to 377.7), ``reg_clk`` (x 380.6),
                      ``s_axil_awaddr[7:2]`` (x 391.2 to 396.0) and
                      ``irq`` (x 412.3) among its bits, ``s_axil_rdata``
                      (x 415.2 to 444.0, bit 1 at x 396.9),
                      ``s_axil_araddr[5:2]`` (x 444.9 to 447.8),
                      ``rst_n`` (x 448.8), ``reg_rst_n`` (x 449.7),
                      ``clk`` (x 450.7)
West   Metal3  271    ``s_code_`` (y 1,272.6 to 1,328.0 um), ``m_resid_``
                      (y 1,061.7 to 1,090.3), ``s_resid_`` (y 594.7 to
                      650.1), ``s_prev_`` (y 468.7 to 497.3),
                      ``m_sample_`` (y 412.4 to 467.9)
East   Metal3  18     ``scan_in[7:6]`` (y 1,291.1 to 1,291.9 um),
                      ``scan_en`` (y 1,165.1), ``scan_mode`` (y 972.7),
                      ``scan_out`` (y 832.4 to 844.2), ``scan_in[5:0]``
                      (y 573.7 to 577.9)
=====  ======  =====  =====================================================

The block routes its signals on Metal1 to Metal5, and its abstract
obstructs Metal1 to Metal5 and TopMetal1 over the whole die. The chip may
route over the block on TopMetal2 only.

The supply pins are the block's TopMetal1 straps: 61 ``VDD`` and 61
``VSS`` straps, 2.2 um wide, running north to south over the core (1,648.5
um long, or 1,648.9 and 1,649.3 um for 23 and 9 of the ``VSS`` straps),
each net on a pitch of 37.8 um, the first ``VSS`` strap at x 22.58 um and the first ``VDD``
strap at x 41.48 um. The chip's grid connects to them from TopMetal2 with
vias onto the straps, anywhere along their length. The straps feed the
block's Metal5 straps and the Metal1 rails through via stacks, and the
SRAMs' supply pins through Metal5 straps across them.

3 Clocks
========

``clk`` (117.5 MHz) and ``reg_clk`` (58.75 MHz) must come from one source.
Every rising edge of ``reg_clk`` must coincide with a rising edge of
``clk`` at the block's pins. The paths between the two clocks inside the
block are timed as synchronous, with one ``clk`` period for setup, and with
100 ps of pin skew added to their setup and hold uncertainty (specification,
section 6.1). The chip must therefore hold the skew of ``reg_clk`` against
``clk`` at the block's pins within +/-100 ps at the slow and the fast
corner. This is a chip-level check, which the block's own run cannot make.

``clk`` passes two clock gates on its way to every sink, a unit gate of
the RTL and then a second-level gate, which synthesis inferred from a load
enable or the layout added always open (specification, section 6.4).
In the final netlist this holds for all 6,256 sinks of ``clk``, which are
the 6,176 flops on the scan chains, the 70 spare flops and the ten SRAM
clock pins. The netlist holds 805 gates (3 unit gates, 560 inferred and
242 always open), all of them ``sg13g2_slgcp_1`` with the test enable on
``scan_en`` (runs record "Run release_3_0"). ``reg_clk`` has no gate.

The insertion delay of each clock, from its pin to the register and SRAM
clock pins of the final layout, is given below (runs record "Run
release_3_0"). Earliest and latest are the extremes over all register and
SRAM clock pins without derating, the SRAMs' internal clock delay
included, and the spread is their difference. They are taken by the final
report stage on the final extraction, with the sign-off constraints'
``sg13g2_buf_4`` driving the clock pins. The shift mode gives the same
figures.

===========  ======  ========  ========  ========
Clock        Corner  Earliest  Latest    Spread
                     (ns)      (ns)      (ns)
===========  ======  ========  ========  ========
``clk``      slow    1.959     2.103     0.144
``clk``      fast    0.822     0.945     0.123
``reg_clk``  slow    1.967     1.985     0.018
``reg_clk``  fast    0.819     0.832     0.013
===========  ======  ========  ========  ========

The spread of ``clk`` at the slow corner, 0.144 ns, is within the
specification's bound of 0.155 ns (specification, section 9). The flow's
clock ECO stage evened the routed tree's rising edges out to it (section
6.4 of the specification); the falling edges spread over 0.261 ns, which
no register uses. The block's own timing counts every sink at its own
arrival, so the spread reaches the chip only through the arcs of the
models.

Sign-off's mean arrival over the rising-edge registers, midway between
early and late with its 5% derating and with the same driving cell, is
given in runs record "Run release_3_0". With an ideal edge at the pins the
mean arrivals are 1.952 and 0.855 ns for ``clk`` and 1.942 and 0.815 ns
for ``reg_clk`` at the slow and fast corners (the session that writes the
hand-off SDC). On that reading the mean insertion delay of ``reg_clk`` is
0.010 ns shorter than that of ``clk`` at the slow corner and 0.040 ns
shorter at the fast one. The block's crossing paths are timed with these
delays in place, so the chip balances the two clock *pins* against each
other, not the registers behind them. To balance its own registers against
the block's, the chip counts the mean insertion delay behind each pin. The
Liberty models give the same latency as their ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, as tables of the input slew, so the chip can
read the delay for its own driver.

4 Port budgets and the hand-off constraints
===========================================

The budgets below are those of the handed-off SDC, as the specification
gives them (section 9). The input and output delays count from the
clock's arrival at one reference register inside the block: the register
whose arrival lies nearest the mean arrival of its clock's registers at
both corners. The hand-off SDC names that register's clock pin with
``-reference_pin``. It holds no ``source`` line and no path, so it stands
alone with the netlist and the SPEF. Outside the block the budget is
therefore counted from the clock edge at the pin plus the mean insertion
delay of section 3.

===========================================  ===========  ===========  ==========
Ports                                        Outside      Inside       Clock
===========================================  ===========  ===========  ==========
Streams (``s_code_``, ``m_resid_``,          3.4 ns       4.8 ns       ``clk``
``s_resid_``, ``s_prev_``, ``m_sample_``)
AXI4-Lite and ``irq``                        7.7 ns       9.0 ns       ``reg_clk``
``rst_n``, scan ports of chains 0 to 6       2.1275 ns    --           ``clk``
``reg_rst_n``, ``scan_in[7]``,               4.255 ns     --           ``reg_clk``
``scan_out[7]``
Every port in shift mode                     10.0 ns      --           its chain's
                                                                       clock
===========================================  ===========  ===========  ==========

The reference registers of the final layout, the same in both modes, are
``u_predictor.g_lane[1].u_lane.task_now[10]$_DFFE_PP0P_/CLK`` for ``clk``
and ``u_regbank.image_y[6]$_DFFE_PP_/CLK`` for ``reg_clk`` (runs
record "Run release_3_0"). The sign-off run drives every input with
``sg13g2_buf_4``. The hand-off SDC leaves the driving cells out, and the
chip's own drivers take their place. The loads of the sign-off constraints
stay: 20 fF on the stream and scan outputs and 30 fF on AXI4-Lite and
``irq``.

The Liberty models are written by the layout tool's timer on its own
extraction. Its reading of the port paths was set beside the sign-off
command's path by path, with startpoints matched, on the layouts of
releases 2.0 and 2.1 (runs record "Run release_2_1", section 4). There,
on every compared port setup path the flow read 6 to 82 ps less slack than
sign-off, and on the port hold paths the two readings agreed within 2.7
ps, the flow reading up to 2.3 ps more room on some AXI4-Lite write
inputs. The comparison needs sign-off's own paths of a layout, and it has
not been made on release 3.0's. The chip must keep 5 ps of hold margin on
the block's inputs when it times them from the models.

5 Resets
========

The resets ``rst_n`` and ``reg_rst_n`` are active low and asynchronous.
Each is released through a two-flop synchronizer in its own domain, and
its level is also sampled through a second two-flop synchronizer, so the
chip may assert and release either at any time and needs no timing for
them. Inside the block an assertion reaches every synchronizer within one
``clk`` period of the pin, a maximum delay of 8.51 ns in the constraints.
The constraints also give each reset pin a port budget in its own clock
(section 4), for the paths into the synchronizers' first stages.

==============  ====================  ==========================================
Reset           Minimum length        Effect of this reset alone
==============  ====================  ==========================================
``rst_n``       16 ``clk`` cycles     Abandons a pass in progress without DONE
                                      or ERROR; starts are refused while it
                                      lasts; the register values are kept
``reg_rst_n``   8 ``reg_clk`` cycles  Every register returns to its reset
                                      value and ``irq`` goes low; a running
                                      pass goes on, and the events in flight
                                      are dropped
==============  ====================  ==========================================

The block needs no order between the two resets. Either may be asserted
or released first, and they may overlap. Each domain is cleared by its own
reset and sees the other's as a sampled level, and either reset clears
both ends of every event handshake between the domains (specification,
section 6.2). At power-up both must be held for their minimum length
with both clocks running. After a release every ready signal stays low for
up to 4 cycles of its clock. The testbench runs each reset alone in
mid-traffic and both at their minimum length (tests ``reset_alone`` and
``reset_min``).

The core reset leaves its synchronizer through a buffer tree of 151
buffers in three levels, which reaches 1,044 pins (runs record "Run
release_3_0"). Every flop behind it is three buffers from the
synchronizer, so every region of the core leaves reset in the same
``clk`` cycle (specification, section 6.2). Nothing of this changes what
the chip sees at the reset pins.

6 Scan, test and spare cells
============================

6.1 Scan chains
---------------

``scan_mode`` and ``scan_en`` are held low in functional operation. In
shift mode the tester drives both clock pins at 25 MHz (40 ns) in phase,
with ``scan_mode`` and ``scan_en`` high. The resets then reach the flops
straight from their pins and the SRAMs are disabled. Every clock gate has
its test enable on ``scan_en``, so all 805 gates are open in shift, and
each ``clk`` chain shifts through the two gates in front of its flops.
There are eight chains, each within one clock domain, with the lengths
below in the final netlist (runs record "Run release_3_0").

=====  ===========  ======================  =================================
Chain  Clock        Flops                   Ports
=====  ===========  ======================  =================================
0-1    ``clk``      883 each                ``scan_in[1:0]``, ``scan_out[1:0]``
2-6    ``clk``      882 each                ``scan_in[6:2]``, ``scan_out[6:2]``
7      ``reg_clk``  276                     ``scan_in[7]``, ``scan_out[7]``
=====  ===========  ======================  =================================

The seven ``clk`` chains differ by at most one flop, so a full shift takes
883 cycles. The chains hold every flop of the block except the 70 spare
flops (section 6.2), which are plain flops on no chain. The SRAMs are not
on the chains and have no test of their own (section 7). ``make
scan-sim`` shifts a pattern through every chain of the final netlist,
gates included, as part of ``make signoff``.

6.2 Spare cells for a metal-only ECO
------------------------------------

Spare gates are placed for later metal-only ECOs. They stand in 70 groups
on a 10 by 7 grid at a pitch of 250 um over the core, each group at the
free place nearest its grid point. The largest distance from a standard
cell to its nearest group is 183.2 um, measured centre to centre at the
spare stage, within the specification's 200 um (runs record "Run
release_3_0"). The 700 spare cells take 8,636.5 um2. Each group holds the
cells below.

=================  ===================  =====  ====================================
Cell               Master               Count  Name after ``spare_<column>_<row>_``
=================  ===================  =====  ====================================
Inverter           ``sg13g2_inv_1``     2      ``inv_0``, ``inv_1``
NAND2              ``sg13g2_nand2_1``   1      ``nand2``
NOR2               ``sg13g2_nor2_1``    1      ``nor2``
Multiplexer        ``sg13g2_mux2_1``    1      ``mux2``
AND-OR-invert      ``sg13g2_a21oi_1``   1      ``aoi21``
Flop with reset    ``sg13g2_dfrbpq_1``  1      ``flop``
Tie low            ``sg13g2_tielo``     2      ``tielow_0``, ``tielow_1``
Tie high           ``sg13g2_tiehi``     1      ``tiehigh_0``
=================  ===================  =====  ====================================

A cell is named ``spare_<column>_<row>_<cell>``, with columns 0 to 9 from
west to east and rows 0 to 6 from south to north (for example
``spare_4_3_nand2``). Every gate input is tied low by the group's own tie
cells and every output is open. The spare flop is a plain flop. Its clock
pin is on an always-open gate of the second level, so it is two gates from
the root like every other sink of ``clk``, its reset is tied high and its
data input low. The spare gates and their tie nets are kept from the
timing repairs.

A metal-only ECO reaches a spare gate by disconnecting its inputs from
the tie nets and connecting them and its output to the changed nets. Only
the touched nets are routed, in a session where every other net is held
as fixed wiring, and their wiring is spliced into the layout, so that every
base-layer shape and every untouched wire stays. A new register can take
the spare flop, whose clock is already on the tree. Release 2.1 was made
this way on 14 spare gates of four groups (section 12). Release 3.0 has
that change in its source, and none of its spare cells is in use.

7 SRAM pins that are tied
=========================

Each SRAM's ``A_DLY`` and ``B_DLY`` inputs are tied to 1, as the macro's
datasheet asks, and its timing model ignores them. The built-in self-test
ports (``*_BIST_EN``, ``*_BIST_CLK``, ``*_BIST_MEN``, ``*_BIST_WEN``,
``*_BIST_REN``, ``*_BIST_ADDR``, ``*_BIST_DIN``, ``*_BIST_BM``) are tied
to 0. The block has no memory self-test, and the chip cannot reach the
SRAMs from outside except through the decoder's own data paths. The data,
bit-mask and enable inputs that the design holds constant are tied as
well, 1,428 SRAM inputs in all (runs record "Run release_3_0").

Each tied input has a tie cell of its own beside its pin, as in releases
1.0 to 2.1. Tie cells shared by neighbouring pins were tried and left a
Metal2 spacing fault against the macro's own shapes at sign-off (runs
record "Release 2.0 placement trials").

8 Power and IR drop
===================

The block's static IR drop is limited to 3% on each rail. It is measured
with ideal supplies on the block's TopMetal1 pins and the workload's
activity at the typical corner. The drop on ``VDD`` and ``VSS`` and the
power of release 3.0 are given in runs record "Run release_3_0". The
chip's grid adds its own drop from the pads to these pins. Since the drops
add and the specification's 3% holds for the whole path from the pads to
the cells, the chip's grid may use 3% less the block's figure on each rail
at the block's pins.

9 Timing models' limits
=======================

The Liberty models hold, for the func mode at one corner each: setup and
hold of every input that reaches a register against its clock (setup alone
for ``rst_n`` and ``reg_rst_n``), clock-to-output of every output that a
register drives, the minimum period and pulse width of each clock pin, the
clock trees' insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path``, the pins' capacitance and the outputs' limits.
They hold no power data, no combinational arcs and no shift mode.
``scan_en`` and ``scan_mode`` are held at 0 in them. The four AXI4-Lite
response outputs are held at 0, each by a tie cell of its own, and have no
arc (section 11).

The chip must still time flat, with the netlist, the SPEF and the hand-off
SDC, or check by other means:

* the skew of ``reg_clk`` against ``clk`` at the block's pins (section 3);
* the assertion of ``rst_n`` and ``reg_rst_n`` from the pad to the pins,
  whose bound inside the block is a maximum delay that the models do not
  carry;
* scan shift, whose constraints are the shift SDC;
* its own on-chip variation and crosstalk across the block's edge, which
  the models, taken at the block's corners, leave out.

``make check-views`` checks the folder as it is handed off. Every file
must be there, each mode's SDC must have no ``source`` line and no path
and must give the budgets above against one reference pin for each clock,
and the abstract must give a diffusion area on every output and, on every
input that drives a gate, a gate area equal to the gates that its net
reaches in the final netlist. The abstract also gives the metal area of
each pin's net inside the block on each layer. In release 3.0's abstract
233 inputs give a gate area, and 15 of them, which carry a diode inside
the block, also a diffusion area. All 153 outputs give a diffusion area.
The inputs that drive no gate (the two low address bits of each AXI4-Lite
address and the two unread ``tlast`` inputs) give no gate area (runs
record "Run release_3_0"). The check passes on release 3.0's views.

Release 1.1's GDS was also run with the kit's antenna deck changed so that
a diode counts only from the layer at which it joins the net (runs record
"Run antenna_strict"). It gave no marker, the inputs' nets included,
with no credit for a driver in the chip. That check was not run on
releases 2.0 and 3.0, whose wiring is new. The chip's own metal on the
inputs' nets is judged by the chip's check from the abstract's figures.

10 Sign-off state
=================

Release 3.0 is judged by the whole sign-off run with the release bars on a
fresh clone, together with the project's own checks of ``make signoff``,
as releases 2.0 and 2.1 were. Its results and figures, the sign-off slack,
power and IR drop among them, are given in runs record "Run release_3_0".
The flow's own reports of the final layout, each corner timed alone, give
a worst setup slack of +0.066 ns at the slow corner and a worst hold slack
of +0.070 ns at the fast corner (runs record "Run release_3_0"). The
spread of ``clk`` is over the specification's bound (section 3).
Releases 2.0 and 2.1 are recorded in runs records "Run release_2_0" and
"Run release_2_1", and releases 1.0 and 1.1 in "Run release_1_0" and "Run
release_1_1".

11 Changes at the block's edge from release 1.1
===============================================

Release 2.0 is laid out again from synthesis, so its edge was compared
with release 1.1's view by view rather than carried over. The LEF
abstracts were compared pin by pin (name, direction, layer, shape and
place), together with their size, obstructions and supply straps. The
Liberty models were compared as lists of arcs (pin, related pin and
timing type) and then by value. The hand-off SDCs were compared line by
line, and the scan chains by their reports. Release 1.1's figures come
from its views and reports (runs record "Run release_1_1"), release 2.0's
from runs record "Run release_2_0". The GDS and the SPEF files were not
compared.

The block as a whole changed as given below.

===============================  ======================  ======================
Item                             Release 1.1             Release 2.0
===============================  ======================  ======================
``ID``                           0x4853_4401             0x4853_4402
``ERROR_WORD`` at 0x34           present                 present
Abstract size                    2,340.88 x 1,673.20 um  unchanged
Obstructions                     Metal1 to Metal5 and    unchanged
                                 TopMetal1, whole die
Supply straps                    61 ``VDD``, 62 ``VSS``  unchanged, same places
                                 on TopMetal1
Signal pins                      392 (239 in, 153 out)   same names, directions,
                                                         edges and layers
Pin shapes                       one 0.20 x 0.72 um      unchanged
                                 (Metal2) or 0.72 x
                                 0.20 um (Metal3)
Pins moved along their edge      none (as release 1.0)   276 of 392
Inputs with a diode inside       9                       8, of which 5 the same
Largest antenna ratio (Metal5)   1,234.3                 622.0
                                 (``scan_in[7]``)        (``m_sample_tready``)
Tie cells on SRAM inputs         1,428, one a pin        unchanged
Spare cells                      none                    630 in 63 groups
===============================  ======================  ======================

The diodes of release 2.0 sit on ``m_sample_tready``, ``s_code_tlast``,
``s_prev_tdata[13]``, ``[15]`` and ``[16]``, ``scan_in[5]``,
``scan_in[7]`` and ``scan_mode``.

Of the 392 signal pins, 276 moved along their edge. The pins were placed
again within the same edge stretches, and the groups that moved are listed
below by the lower-left corner of their shapes. The ``s_prev_`` and
``s_resid_`` streams, ``clk`` and ``irq`` kept their places.

========================================  =====  ========================  ========================
Pins                                      Edge   Release 1.1 (um)          Release 2.0 (um)
========================================  =====  ========================  ========================
``s_code_``                               West   y 1,295.3 to 1,350.7      y 1,249.9 to 1,305.3
``m_resid_``                              West   y 956.7 to 985.3          y 930.7 to 959.3
``m_sample_``                             West   y 411.6 to 467.0          y 413.3 to 468.7
``s_axil_awaddr``, ``s_axil_araddr``      North  x 15.8 to 449.7           x 15.8 to 446.9
``s_axil_rdata``                          North  x 343.2 to 444.0          x 311.5 to 450.7
``s_axil_wdata``                          North  x 369.1 to 421.9          x 358.5 to 427.7
``s_axil_bresp``, ``s_axil_rresp``        North  x 311.5 to 315.3          x 321.1 to 325.9
``s_axil_wstrb``, AXI4-Lite handshakes    North  x 378.7 to 411.3          x 377.7 to 404.6
``reg_clk``                               North  x 368.1                   x 323.0
``rst_n``                                 North  x 432.5                   x 447.8
``reg_rst_n``                             North  x 450.7                   x 432.5
``scan_in``                               East   y 1,287.7 to 1,297.8      y 1,286.9 to 1,297.8
``scan_en``                               East   y 1,286.9                 y 573.7
``scan_mode``                             East   y 873.6                   y 1,152.5
``scan_out``                              East   y 832.4 to 844.2          y 830.7 to 841.7
========================================  =====  ========================  ========================

Note that ``rst_n`` and ``reg_rst_n`` changed order, and ``reg_rst_n``
now stands where ``rst_n`` stood. ``scan_en`` moved 713 um south and
``scan_mode`` 279 um north. No other pin moved by more than 60 um.

The scan chains were balanced again, as given below. The ``clk`` chains
hold 6,175 flops against 6,174 in release 1.1.

=====  ===========  ===========  ===========
Chain  Clock        Release 1.1  Release 2.0
=====  ===========  ===========  ===========
0      ``clk``      942          883
1-5    ``clk``      873 each     882 each
6      ``clk``      867          882
7      ``reg_clk``  276          276
=====  ===========  ===========  ===========

The clocks' reference pins and arrivals changed as given below. The mean
arrivals are read with an ideal edge at the pins as the hand-off SDC is
written, and the earliest and latest arrivals come from the final report
stage (section 3). Release 1.1's reference pins were
``u_predictor.u_carry_store.u_high.read_data[20]$_DFFE_PP_/CLK`` and
``u_regbank.data_held$_DFFE_PP0P_/CLK``. Release 2.0's are given in section
4. Apart from their comment lines and these two pins, the func SDC (982
lines) and the shift SDC (966 lines) are the same as release 1.1's, line
for line.

======================================  ==============  ==============
Figure (ns)                             Release 1.1     Release 2.0
======================================  ==============  ==============
``clk`` mean arrival, slow / fast       1.229 / 0.563   1.122 / 0.548
``reg_clk`` mean arrival, slow / fast   1.274 / 0.547   1.174 / 0.496
``clk`` earliest to latest, slow        1.241 to 1.425  1.139 to 1.294
``clk`` earliest to latest, fast        0.551 to 0.654  0.549 to 0.622
``reg_clk`` earliest to latest, slow    1.293 to 1.325  1.198 to 1.213
``reg_clk`` earliest to latest, fast    0.549 to 0.569  0.501 to 0.511
======================================  ==============  ==============

Both Liberty models of both releases hold the same 762 timing groups at
each corner, for the same pins, related pins and timing types, with 2,120
tables. Their values were compared at a slew of 0.0966 ns on the clock and
on the data pin, a point of every table, and for outputs at the sign-off
loads (20 fF, or 30 fF on AXI4-Lite and ``irq``). Each figure below is the
larger of the rise and fall values, over the bits of its port group, in
ns.

======================================  =======  =======  =======  =======
Arc                                     1.1      2.0      1.1      2.0
                                        slow     slow     fast     fast
======================================  =======  =======  =======  =======
``clk`` minimum period                  8.372    8.440    3.503    3.491
``reg_clk`` minimum period              14.860   11.060   5.555    4.423
``clk`` clock-tree path, latest         1.407    1.290    0.667    0.632
``reg_clk`` clock-tree path, latest     1.351    1.241    0.602    0.545
``s_code_tvalid`` setup                 1.827    2.437    0.641    0.837
``s_prev_tvalid`` setup                 1.029    2.073    0.318    0.705
``m_resid_tready`` setup                2.945    3.055    1.091    1.098
``s_axil_araddr`` setup                 4.249    2.608    1.353    0.871
``s_axil_arvalid`` setup                3.977    2.498    1.295    0.818
``s_axil_wdata`` hold                   0.864    0.787    0.392    0.346
``m_resid_tdata`` clock-to-output       2.353    1.885    1.032    0.853
``m_sample_tdata`` clock-to-output      2.129    1.972    0.933    0.889
``s_resid_tready`` clock-to-output      3.154    3.870    1.264    1.536
``s_axil_rdata`` clock-to-output        2.309    2.108    0.955    0.873
``irq`` clock-to-output                 1.979    1.892    0.844    0.797
======================================  =======  =======  =======  =======

Apart from the minimum period of ``reg_clk``, the setup of the AXI4-Lite
read address and ``s_axil_arvalid`` and the setup of ``s_prev_tvalid``, no
arc moved by more than 0.715 ns at the slow corner or 0.272 ns at the fast
corner, both on the clock-to-output of ``s_resid_tready``. The minimum
periods of 8.440 and 11.060 ns stay under the periods of 8.51 and 17.02 ns.

At the slow corner the pins' capacitance changed on 379 of the 392 pins,
most on the scan pins (``scan_in[5]`` from 0.260 to 0.091 pF). The limit
of one output changed. ``m_sample_tlast`` now allows 0.6 pF instead of
0.3 pF.

The four AXI4-Lite response outputs (``s_axil_bresp``, ``s_axil_rresp``)
are each driven by a ``sg13g2_tielo`` of its own, where release 1.1 drove
each through its own ``sg13g2_buf_1``. Each of the four tie cells is
placed beside its pin at the north edge, within 25 um of it. The models
give each of the four at most 0.003 pF at the slow corner and 0.002 pF
at the fast one, against at most 0.002 pF at the slow corner in release
1.1. All four have a limit of 0.3 pF, as in release 1.1.

12 Changes from release 2.0 to release 2.1
==========================================

Release 2.1 is release 2.0's layout with a change in metal alone. Its
views were built from the ECO's layout and compared with release 2.0's
(runs record "ECO 2").

12.1 Registers
--------------

``IRQ_STATUS`` at 0x38 reads the three enabled events, and ``ID`` reads
0x4853_4403 (interface specification, section 4). Nothing else of the
register map or of the block's behaviour changes. Release 2.0 reads 0 at
0x38.

12.2 Masks
----------

The base layers and every shape of Via3, Metal4, Via4, Metal5, TopVia1,
TopMetal1 and above are release 2.0's. The masks to make again are those
of Metal1, Via1, Metal2, Via2 and Metal3. No cell was added, removed,
moved or resized, and the clock tree, the scan chains, the pins and the
outline are release 2.0's.

12.3 Views
----------

The LEF abstract holds the same statements as release 2.0's, pins,
obstructions and antenna figures included, but writes its pins in another
order, because the ECO's database is read back from its DEF. The hand-off
SDC files of both modes are equal to release 2.0's. The netlist, the SPEF
and the GDS change with the new connections and wiring.

In the Liberty models the setup arcs of ``s_axil_araddr[7:2]`` against
``reg_clk`` grow with the new read path, which runs through two or three
spare groups, and those of ``s_axil_arvalid`` grow a little, since the
read strobe now also selects ``IRQ_STATUS``. The largest value of each
arc's table is given below. The input budget of these ports leaves about
9 ns inside the block (section 4), so the arcs stay well inside it. The
hold arcs of ``s_axil_araddr[5:4]`` ask up to 0.23 ns less than before,
and the others move by less than 0.04 ns; ``s_axil_arvalid``'s hold arcs
are within 0.5 ps of release 2.0's.

=====================  ==================  ==================  ==================  ==================
Input                  Setup, slow, 2.0    Setup, slow, 2.1    Setup, fast, 2.0    Setup, fast, 2.1
=====================  ==================  ==================  ==================  ==================
``s_axil_araddr[2]``   2.779 ns            3.878 ns            1.012 ns            1.382 ns
``s_axil_araddr[3]``   2.802 ns            4.005 ns            1.023 ns            1.394 ns
``s_axil_araddr[4]``   2.582 ns            3.996 ns            0.942 ns            1.421 ns
``s_axil_araddr[5]``   2.633 ns            4.047 ns            0.975 ns            1.430 ns
``s_axil_araddr[6]``   2.648 ns            3.834 ns            0.977 ns            1.338 ns
``s_axil_araddr[7]``   2.646 ns            3.832 ns            0.976 ns            1.337 ns
``s_axil_arvalid``     2.646 ns            2.929 ns            0.987 ns            1.013 ns
=====================  ==================  ==================  ==================  ==================

12.4 Spare cells
----------------

Fourteen spare gates of four groups carry the change. The groups and the
cells left in each are listed below. The other 59 groups are untouched,
and no spare flop is used.

=============  ===============================================  ==========================================
Group          Used                                             Left
=============  ===============================================  ==========================================
``spare_2_6``  ``inv_0``, ``inv_1``, ``nor2``, ``nand2``,        ``aoi21``, ``flop``
               ``mux2``
``spare_1_5``  ``mux2``, ``aoi21``, ``inv_1``                   ``inv_0``, ``nand2``, ``nor2``, ``flop``
``spare_1_6``  ``mux2``, ``aoi21``, ``inv_0``                   ``inv_1``, ``nand2``, ``nor2``, ``flop``
``spare_2_5``  ``mux2``, ``aoi21``, ``inv_0``                   ``inv_1``, ``nand2``, ``nor2``, ``flop``
=============  ===============================================  ==========================================

The output of ``spare_1_5_inv_0`` lies under a clk leaf wire on Metal2 and
cannot be reached without moving that wire. Of the 378 spare gates (flops
and tie cells aside), 364 remain.

13 Changes from release 2.1 to release 3.0
==========================================

Release 3.0 is laid out again from synthesis, so its edge was compared
with release 2.1's view by view, as in section 11. The LEF abstracts were
compared statement by statement (pins, directions, layers, shapes and
places, obstructions, antenna figures and supply straps). The Liberty
models were compared as lists of arcs and then by value. The hand-off
SDCs were compared line by line, the scan chains by their reports and the
spare cells by the spare stage's log. Release 2.1's figures come from its
views and reports (runs record "Run release_2_1"), and its spare cells and
chains are release 2.0's (runs record "Run release_2_0"). Release 3.0's
figures come from runs record "Run release_3_0". The netlists, the GDS and
the SPEF files were not compared.

13.1 The block
--------------

The block as a whole changed as given below.

===============================  ======================  ========================
Item                             Release 2.1             Release 3.0
===============================  ======================  ========================
``ID``                           0x4853_4403             0x4853_4404
``IRQ_STATUS`` at 0x38           on spare gates, in      in the source
                                 metal alone
Die                              2,340.80 x 1,671.86 um  2,337.92 x 1,668.08 um
Abstract size                    2,340.88 x 1,673.20 um  2,338.00 x 1,669.42 um
Obstructions                     Metal1 to Metal5 and    unchanged
                                 TopMetal1, whole die
Supply straps                    61 ``VDD``, 62 ``VSS``  61 ``VDD``, 61 ``VSS``,
                                 on TopMetal1            shorter and moved
Signal pins                      392 (239 in, 153 out)   same names, directions,
                                                         edges, layers and shapes
Pins moved along their edge      none                    387 of 392
Clock gates                      none                    805, two on the way to
                                                         every sink of ``clk``
Core reset                       through repair buffers  buffer tree, 151 buffers
                                                         in three levels
Inputs with a diode inside       8                       13, of which 4 the same
Largest antenna ratio (Metal5)   622.0                   868.1
                                 (``m_sample_tready``)   (``scan_in[0]``)
Tie cells on SRAM inputs         1,428, one a pin        unchanged
Spare cells                      630 in 63 groups, 14    700 in 70 groups, none
                                 gates in use            in use
===============================  ======================  ========================

The die is 2.88 um narrower and 3.78 um lower than release 2.1's, 13,625
um2 or 0.35% smaller, since release 3.0's core is sized for 1,398,000 um2
of placed cells in place of 1,404,000 um2 (specification, section 8.1).

13.2 Registers
--------------

``ID`` reads 0x4853_4404, and ``IRQ_STATUS`` at 0x38 reads the three
enabled events as in release 2.1 (interface specification, section 4).
The register is now built from the source by synthesis instead of on
spare gates, and nothing else of the register map or of the block's
behaviour changes.

13.3 Pins
---------

Of the 392 signal pins, 387 moved along their edge, since the die is
smaller and the pins were placed again. Every pin kept its edge, its
layer and its shape. The groups are listed below by the lower-left corner
of their shapes; on the west edge a group's pins moved together.

========================================  =====  ========================  ========================
Pins                                      Edge   Release 2.1 (um)          Release 3.0 (um)
========================================  =====  ========================  ========================
``s_code_``                               West   y 1,249.9 to 1,305.3      y 1,272.6 to 1,328.0
``m_resid_``                              West   y 930.7 to 959.3          y 1,061.7 to 1,090.3
``s_resid_``                              West   y 595.5 to 651.0          y 594.7 to 650.1
``s_prev_``                               West   y 469.5 to 498.1          y 468.7 to 497.3
``m_sample_``                             West   y 413.3 to 468.7          y 412.4 to 467.9
``s_axil_araddr``                         North  x 417.1 to 446.9          x 376.8 to 447.8
``s_axil_awaddr``                         North  x 422.9 to 435.3          x 391.2 to 396.0
``s_axil_rdata``                          North  x 311.5 to 450.7          x 396.9 to 444.0
``s_axil_wdata``                          North  x 358.5 to 427.7          x 366.2 to 414.2
``s_axil_bresp``, ``s_axil_rresp``        North  x 321.1 to 325.9          x 350.9 to 355.7
``s_axil_wstrb``, AXI4-Lite handshakes    North  x 377.7 to 404.6          x 360.5 to 390.2
``clk``                                   North  x 139.7                   x 450.7
``reg_clk``                               North  x 323.0                   x 380.6
``irq``                                   North  x 451.7                   x 412.3
``rst_n``                                 North  x 447.8                   x 448.8
``reg_rst_n``                             North  x 432.5                   x 449.7
``scan_in[5:0]``                          East   y 1,286.9 to 1,296.1      y 573.7 to 577.9
``scan_in[7:6]``                          East   y 1,296.9 to 1,297.8      y 1,291.1 to 1,291.9
``scan_en``                               East   y 573.7                   y 1,165.1
``scan_mode``                             East   y 1,152.5                 y 972.7
``scan_out``                              East   y 830.7 to 841.7          y 832.4 to 844.2
========================================  =====  ========================  ========================

Note that ``clk`` moved 311 um east, to the east end of the north pin
field beside the resets. ``scan_in[5:0]`` moved 713 to 718 um south, to
the place that ``scan_en`` held, ``scan_en`` 591 um north and
``scan_mode`` 180 um south, and the ``m_resid_`` stream moved 131 um north.
No other pin moved by more than 114 um (a bit of ``s_axil_rdata``).

13.4 Abstract
-------------

The abstract of release 3.0 is 2.88 um narrower and 3.78 um lower, with
the same obstructions on Metal1 to Metal5 and TopMetal1 over the whole
die. Its TopMetal1 supply straps are 122 against 123 (61 ``VDD`` and 61
``VSS``), 1,648.5 to 1,649.3 um long against 1,652.3 to 1,652.7 um, on the
smaller core's pitch. The signal pins have the same names, directions and
layers, and each is still one shape of 0.20 by 0.72 um (Metal2) or 0.72 by
0.20 um (Metal3). The antenna statements differ on 385 of the 392 signal
pins, since the wiring is new, and number 2,916 against 2,773. The same
233 inputs give a gate area, and the same six inputs give none (section
9). The inputs with a diode inside the block are now ``m_resid_tready``,
``m_sample_tready``, ``s_axil_araddr[3]`` and ``[4]``, ``s_code_tlast``,
``s_prev_tdata[22]``, ``[23]``, ``[28]`` and ``[29]``, ``scan_in[0]``,
``scan_in[1]``, ``scan_in[7]`` and ``scan_mode``. The largest antenna ratio on each layer
is given below.

===========  =============================  =============================
Layer        Release 2.1                    Release 3.0
===========  =============================  =============================
Metal2       37.6 (``s_axil_wstrb[0]``)     40.2 (``s_axil_wstrb[3]``)
Metal3       59.0 (``s_axil_wdata[23]``)    111.4 (``s_resid_tdata[4]``)
Metal4       183.2 (``s_prev_tdata[17]``)   223.9 (``s_prev_tdata[23]``)
Metal5       622.0 (``m_sample_tready``)    868.1 (``scan_in[0]``)
===========  =============================  =============================

13.5 Clocks and hand-off constraints
------------------------------------

The clock now passes two gates and a deeper tree, and ``reg_clk`` is
delayed at its root to meet ``clk``, so both insertion delays grew. The
figures are given below. The mean arrivals are read with an ideal edge at
the pins as the hand-off SDC is written, and the earliest and latest
arrivals come from the final report stage (section 3).

======================================  ==============  ==============
Figure (ns)                             Release 2.1     Release 3.0
======================================  ==============  ==============
``clk`` mean arrival, slow / fast       1.122 / 0.548   1.952 / 0.855
``reg_clk`` mean arrival, slow / fast   1.175 / 0.496   1.942 / 0.815
``clk`` earliest to latest, slow        1.139 to 1.294  1.959 to 2.103
``clk`` earliest to latest, fast        0.549 to 0.622  0.822 to 0.945
``reg_clk`` earliest to latest, slow    1.199 to 1.214  1.967 to 1.985
``reg_clk`` earliest to latest, fast    0.501 to 0.511  0.819 to 0.832
======================================  ==============  ==============

The mean insertion delay grew by 0.830 ns on ``clk`` and 0.767 ns on
``reg_clk`` at the slow corner, and by 0.307 and 0.319 ns at the fast
corner. Release 2.1's reference pins were
``u_predictor.g_lane[2].u_lane.west[8]$_DFFE_PP_/CLK`` and
``u_regbank.image_y[4]$_DFFE_PP_/CLK``, and release 3.0's are given in
section 4. Apart from their comment lines and these two pins, the func SDC
(982 lines) and the shift SDC (966 lines) are the same as release 2.1's,
line for line.

13.6 Timing models
------------------

Both Liberty models of both releases hold the same 762 timing groups at
each corner, for the same pins, related pins and timing types, with 2,120
tables. Their values were compared as in section 11, at a slew of 0.0966
ns on the clock and on the data pin and for outputs at the sign-off loads.
Each figure is the larger of the rise and fall values, over the bits of
its port group, in ns. The clock pins' arcs are given below.

======================================  =======  =======  =======  =======
Arc                                     2.1      3.0      2.1      3.0
                                        slow     slow     fast     fast
======================================  =======  =======  =======  =======
``clk`` minimum period                  8.440    8.386    3.491    3.492
``reg_clk`` minimum period              11.104   10.513   4.436    4.264
``clk`` clock-tree path, latest         1.290    2.126    0.632    0.951
``reg_clk`` clock-tree path, latest     1.242    2.010    0.545    0.865
======================================  =======  =======  =======  =======

The minimum periods stay under the periods of 8.51 and 17.02 ns. Every
port arc counts from the clock pin, so most of each change below is the
longer clock tree. Clock-to-output and hold grow by about the growth of
the mean insertion delay, and setup shrinks by about as much. The port
arcs that changed most are listed below with the budget that each sits in
(section 4).

======================================  =======  =======  =======  =======  ============
Arc                                     2.1      3.0      2.1      3.0      Budget
                                        slow     slow     fast     fast
======================================  =======  =======  =======  =======  ============
``s_prev_tvalid`` setup                 2.073    0.291    0.705    -0.026   Streams
``s_resid_tvalid`` setup                1.287    -0.204   0.373    -0.215   Streams
``s_axil_araddr`` setup                 3.708    2.328    1.241    0.744    AXI4-Lite
``s_code_tvalid`` setup                 2.437    1.657    0.837    0.587    Streams
``m_sample_tready`` setup               2.180    1.305    0.753    0.424    Streams
``m_resid_tready`` setup                3.055    2.405    1.098    0.858    Streams
``s_axil_arvalid`` setup                2.523    1.911    0.818    0.608    AXI4-Lite
``s_code_tvalid`` hold                  0.322    1.342    0.234    0.606    Streams
``s_axil_araddr`` hold                  -0.224   0.756    -0.014   0.364    AXI4-Lite
``m_sample_tvalid`` clock-to-output     2.489    3.711    1.062    1.512    Streams
``m_resid_tlast`` clock-to-output       1.794    3.012    0.823    1.259    Streams
``m_resid_tdata`` clock-to-output       1.885    2.903    0.853    1.236    Streams
``s_axil_wready`` clock-to-output       2.205    3.178    0.935    1.291    AXI4-Lite
``s_axil_rdata`` clock-to-output        2.109    2.999    0.873    1.234    AXI4-Lite
``s_resid_tready`` clock-to-output      3.870    4.174    1.536    1.672    Streams
``s_prev_tready`` clock-to-output       5.096    5.273    2.036    2.148    Streams
======================================  =======  =======  =======  =======  ============

Taken net of the growth in mean insertion delay, the clock-to-output of
``s_prev_tready`` and ``s_resid_tready`` fell by 0.653 and 0.525 ns at the
slow corner, the setup of ``s_prev_tvalid`` and ``s_resid_tvalid`` by
0.952 and 0.661 ns and that of ``s_axil_araddr`` by 0.613 ns, and the setup
of the ``clk`` chains' scan inputs grew by 0.551 ns and that of
``reg_rst_n`` by 0.455 ns. Release 2.1 read ``IRQ_STATUS`` through spare
gates (section 12.3), and release 3.0 reads it through the logic of
synthesis. No other port arc moved by more than 0.44 ns beyond the
insertion delay at the slow corner, or 0.16 ns at the fast corner.

The budgets count from the reference register, so the mean insertion
delay of section 3 is added to a setup and taken from a clock-to-output
before they are set against the inside budget. At the slow corner the
tightest stream input is then ``m_resid_tready``, at 4.357 ns of its 4.8
ns, and the tightest AXI4-Lite input ``s_axil_araddr[6]``, at 4.270 ns of
9.0 ns. The latest outputs are ``s_prev_tready`` and ``s_code_tready`` at
3.321 and 3.231 ns of 4.8 ns, and ``s_axil_wready`` at 1.236 ns of 9.0 ns.
Every hold arc lies below the mean insertion delay of its clock, so the
budgets' minimum delay of 0 meets it, by at least 0.151 ns
(``scan_in[2]`` at the fast corner).

At the slow corner the pins' capacitance changed on 381 of the 392 pins,
most on the scan pins (``scan_in[0]`` from 0.064 to 0.309 pF).
``s_prev_tready`` now has 0.142 pF against 0.004 pF, and its limit is 0.6
pF instead of 0.3 pF. The four AXI4-Lite response outputs are still held
at 0, each by a tie cell of its own, and have no arc.

13.7 Scan chains
----------------

The scan chains were balanced again, as given below. The ``clk`` chains
hold 6,176 flops against 6,175 in release 2.1, and the ``reg_clk`` chain
is unchanged. In release 3.0 every ``clk`` chain shifts through the
clock gates, which ``scan_en`` holds open (section 6.1).

=====  ===========  ===========  ===========
Chain  Clock        Release 2.1  Release 3.0
=====  ===========  ===========  ===========
0      ``clk``      883          883
1      ``clk``      882          883
2-6    ``clk``      882 each     882 each
7      ``reg_clk``  276          276
=====  ===========  ===========  ===========

13.8 Spare cells
----------------

The spare grid was drawn again on a finer pitch, as given below. The
cells of a group are those of section 6.2, as before.

==================================================  ==============  ==============
Figure                                              Release 2.1     Release 3.0
==================================================  ==============  ==============
Groups                                              63, 9 by 7      70, 10 by 7
Pitch of the grid                                   270 um          250 um
Spare cells                                         630             700
Area of the spare cells                             7,772.9 um2     8,636.5 um2
Largest distance from a cell to its nearest group   191.0 um        183.2 um
Spare gates in use                                  14 (ECO 2)      none
==================================================  ==============  ==============

13.9 Power
----------

Release 2.1 drew 54.524 mW at the workload, typical corner (runs record
"Run release_2_1"). Release 3.0's power at the same workload and corner,
and its IR drop, are given in runs record "Run release_3_0".

14 Changes from release 3.0 to release 4.0
==========================================

Release 4.0 is laid out again from synthesis. Its edge was compared with
release 3.0's view by view: the LEF abstracts pin by pin (layer, shape and
place) and strap by strap, and the Liberty models as lists of timing
groups and then by value, at a slew of 0.0966 ns and the sign-off load of
20 fF, each figure the larger of rise and fall over the bits of a port
group. Release 3.0's figures come from its release run's views (runs
record "Run release_3_0"), release 4.0's from the views of the recording
run on commit ``bc190b2``, whose final DEF the release run reproduces
(runs record "Run release_4_0"). The netlists, the GDS, the SPEF files and
the antenna statements were not compared.

14.1 The block
--------------

The block as a whole changed as given below.

===============================  ======================  ========================
Item                             Release 3.0             Release 4.0
===============================  ======================  ========================
``ID``                           0x4853_4404             0x4853_4405
Gate latches after reset         two unknown until the   all known
                                 first start
Die                              2,337.92 x 1,668.08 um  2,332.16 x 1,664.30 um
Abstract size                    2,338.00 x 1,669.42 um  2,332.24 x 1,665.64 um
Obstructions                     Metal1 to Metal5 and    unchanged
                                 TopMetal1, whole die
Supply straps                    61 ``VDD``, 61 ``VSS``  61 ``VDD``, 61 ``VSS``,
                                 on TopMetal1            3.8 um shorter, same x
Signal pins                      392 (239 in, 153 out)   same names, directions,
                                                         edges, layers and shapes
Tie cells on SRAM inputs         1,428, one a pin        349, up to 8 pins each
===============================  ======================  ========================

The die is 5.76 um narrower and 3.78 um lower, 18,451 um2 or 0.47%
smaller (specification, section 8.1). The SRAMs keep their places against
the core's edges. The power at the workload is given in the release
record.

14.2 Pins
---------

Every signal pin kept its edge, layer and shape; all 392 moved, most by a
few um with the smaller die. The groups are listed below by the lower-left
corner of their shapes.

========================================  =====  ========================  ========================
Pins                                      Edge   Release 3.0 (um)          Release 4.0 (um)
========================================  =====  ========================  ========================
``s_code_``                               West   y 1,272.6 to 1,328.0      y 1,274.3 to 1,329.7
``m_resid_``                              West   y 1,061.7 to 1,090.3      y 1,006.3 to 1,034.9
``s_resid_``                              West   y 594.7 to 650.1          y 593.0 to 648.5
``s_prev_``                               West   y 468.7 to 497.3          y 467.9 to 496.4
``m_sample_``                             West   y 412.4 to 467.9          y 411.6 to 467.0
``s_axil_araddr``                         North  x 17.7 to 447.8           x 17.7 to 444.9
``s_axil_awaddr``                         North  x 15.8 to 396.0           x 15.8 to 394.1
``s_axil_rdata``                          North  x 396.9 to 444.0          x 396.0 to 441.1
``s_axil_wdata``                          North  x 366.2 to 414.2          x 363.3 to 411.3
``s_axil_bresp``, ``s_axil_rresp``        North  x 350.9 to 355.7          x 314.4 to 320.1
``s_axil_wstrb``                          North  x 361.4 to 364.3          x 358.5 to 361.4
``clk``                                   North  x 450.7                   x 447.8
``reg_clk``                               North  x 380.6                   x 372.9
``irq``                                   North  x 412.3                   x 414.2
``rst_n``                                 North  x 448.8                   x 445.9
``reg_rst_n``                             North  x 449.7                   x 446.9
``scan_in``                               East   y 573.7 to 1,291.9        y 573.7 to 1,290.2
``scan_en``                               East   y 1,165.1                 y 1,160.9
``scan_mode``                             East   y 972.7                   y 1,023.9
``scan_out``                              East   y 832.4 to 844.2          y 823.2 to 835.8
========================================  =====  ========================  ========================

Note that ``scan_in[4]`` and ``scan_in[5]`` moved about 711 um north, from
beside ``scan_in[3:0]`` (y 577.1 and 577.9) to beside ``scan_in[7:6]`` (y
1,287.7 and 1,288.5), as the pin placer chose. The ``m_resid_`` stream
moved 55 um south and ``scan_mode`` 51 um north. No other pin moved by more
than 51 um (``s_axil_rdata[10]``).

14.3 Clocks
-----------

The tree of release 4.0 is deeper, so both insertion delays grew. The
figures are given below in ns: the mean arrivals as the hand-off SDC is
written, the earliest and latest from the final report stage.

======================================  ==============  ==============
Figure (ns)                             Release 3.0     Release 4.0
======================================  ==============  ==============
``clk`` mean arrival, slow / fast       1.952 / 0.855   2.716 / 1.142
``reg_clk`` mean arrival, slow / fast   1.942 / 0.815   2.500 / 1.056
``clk`` earliest to latest, slow        1.959 to 2.103  2.692 to 2.830
``clk`` earliest to latest, fast        0.822 to 0.945  1.107 to 1.269
``reg_clk`` earliest to latest, slow    1.967 to 1.985  2.523 to 2.537
``reg_clk`` earliest to latest, fast    0.819 to 0.832  1.059 to 1.070
======================================  ==============  ==============

The mean insertion delay grew by 0.764 ns on ``clk`` and 0.558 ns on
``reg_clk`` at the slow corner, and by 0.287 and 0.241 ns at the fast
corner, so ``reg_clk`` now arrives 0.216 ns before ``clk`` at the slow
corner. The rising arrivals of ``clk`` spread over 0.137 ns at the slow
corner. The chip's own skew between the two clock pins counts on top, as
in section 3.

14.4 Timing models
------------------

Both models of both releases hold the same 762 timing groups in 68 port
and arc groups at each corner. The clock pins' arcs are given below.

======================================  =======  =======  =======  =======
Arc                                     3.0      4.0      3.0      4.0
                                        slow     slow     fast     fast
======================================  =======  =======  =======  =======
``clk`` minimum period                  8.386    8.441    3.492    3.488
``reg_clk`` minimum period              10.513   9.798    4.264    4.019
``clk`` clock-tree path, latest         2.126    2.845    0.951    1.294
``reg_clk`` clock-tree path, latest     2.010    2.563    0.865    1.104
======================================  =======  =======  =======  =======

The minimum periods stay under 8.51 and 17.02 ns. Every port arc counts
from the clock pin, so most of each change is the longer tree:
clock-to-output and hold grow by about the growth of the mean insertion
delay, and setup shrinks by about as much. Among the arcs that changed
most at the slow corner are those below, with every one that moved by 1
ns or more, and the budget that each sits in (section 4).

=========================================  =======  =======  =======  =======  ============
Arc                                        3.0      4.0      3.0      4.0      Budget
                                           slow     slow     fast     fast
=========================================  =======  =======  =======  =======  ============
``m_sample_tlast`` clock-to-output         2.590    3.951    1.130    1.620    Streams
``s_prev_tready`` clock-to-output          5.273    6.587    2.148    2.617    Streams
``s_axil_arvalid`` setup                   1.911    0.639    0.608    0.161    AXI4-Lite
``rst_n`` setup                            -0.710   -1.891   -0.312   -0.788   Reset
``scan_out`` clock-to-output on ``clk``    2.949    4.019    1.303    1.647    Shift
``m_sample_tready`` setup                  1.305    0.251    0.424    0.006    Streams
``m_sample_tready`` hold                   1.091    2.046    0.533    0.879    Streams
``m_resid_tready`` hold                    1.122    2.061    0.529    0.866    Streams
``s_code_tready`` clock-to-output          5.183    6.068    2.064    2.386    Streams
``s_code_tlast`` setup                     -0.754   -1.620   -0.385   -0.694   Streams
``reg_rst_n`` setup                        -0.978   -1.834   -0.438   -0.799   Reset
=========================================  =======  =======  =======  =======  ============

The budgets count from the reference register, so the mean insertion
delay is added to a setup and taken from a clock-to-output before they
are set against the inside budget; the sign-off run times the ports
against the same budgets (runs record "Run release_4_0").

15 Changes from release 4.0 to release 4.1
==========================================

Release 4.1 is laid out again from synthesis. Its edge was compared with
release 4.0's view by view, as in section 14: the LEF abstracts pin by pin
(layer, shape and place) and strap by strap, the Liberty models as lists
of timing groups and then by value, at a slew of 0.0966 ns and a load of
20 fF, each figure the larger of rise and fall over the bits of a port
group, and the hand-off SDCs line by line. The netlists were read only
for the clock tree cells, the clock gates and the ties on the SRAM
inputs. Release 4.0's figures come from the views and reports of its
recording run's layout, whose final DEF the release run reproduced (runs
record "Run release_4_0"), release 4.1's from the views and reports of
the recording run on commit ``5a66226`` (runs record "Run release_4_1").
The GDS, the SPEF files and the antenna statements were not compared.

15.1 The block
--------------

The block as a whole changed as given below.

===============================  ==========================  ==========================
Item                             Release 4.0                 Release 4.1
===============================  ==========================  ==========================
``ID``                           0x4853_4405                 0x4853_4406
Die                              2,332.16 x 1,664.30 um      2,349.44 x 1,679.42 um
Core                             435 rows of 4,817 sites     439 rows of 4,853 sites
Abstract size                    2,332.24 x 1,665.64 um      2,349.52 x 1,680.76 um
Obstructions                     Metal1 to Metal5 and        unchanged
                                 TopMetal1, whole die
Supply straps                    61 ``VDD``, 61 ``VSS``      61 ``VDD``, 62 ``VSS``,
                                 on TopMetal1                15.12 um longer, the
                                                             new ``VSS`` strap at x
                                                             2,328.38 um
Signal pins                      392 (239 in, 153 out)       same names, directions,
                                                             edges, layers and shapes
Tie cells on SRAM inputs         349 on 1,428 pins, up to    unchanged
                                 8 pins each
Clock gates                      806                         813
Clock tree cells                 2,833 on ``clk``, 72 on     3,332 on ``clk``, 83 on
                                 ``reg_clk``, buffers only   ``reg_clk``, buffers only
Scan chains                      883 x 3, 882 x 4, 276       892 x 4, 891 x 3, 276
===============================  ==========================  ==========================

The die is 17.28 um wider and 15.12 um taller, 64,283 um2 or 1.66%
larger, since the core is sized for 1,420,000 um2 of cells in place of
1,388,000 um2. The final standard cells take 1,413,096 um2 against
1,384,485 um2, and synthesis gives 6,517 registers against 6,453. The
clock gates are 3 unit gates, 560 inferred and 250 always open, against
243 always open in release 4.0. The clock tree cells include 7 trim
buffers on ``clk`` and 13 delay buffers at the root of ``reg_clk``,
against 14 and 16. A full shift takes 892 cycles instead of 883.

15.2 Pins
---------

Every signal pin kept its edge, layer and shape. With the larger die the
north edge lies 15.12 um higher and the east edge 17.28 um further east,
and 382 of the 392 pins also moved along their edge. The groups are listed
below by the lower-left corner of their shapes.

========================================  =====  ========================  ========================
Pins                                      Edge   Release 4.0 (um)          Release 4.1 (um)
========================================  =====  ========================  ========================
``s_code_``                               West   y 1,274.3 to 1,329.7      y 1,382.6 to 1,438.1
``m_resid_``                              West   y 1,006.3 to 1,034.9      y 908.9 to 937.4
``s_resid_``                              West   y 593.0 to 648.5          y 600.6 to 656.0
``s_prev_``                               West   y 467.9 to 496.4          y 471.2 to 499.8
``m_sample_``                             West   y 411.6 to 467.0          y 391.4 to 446.9
``s_axil_araddr``                         North  x 17.7 to 444.9           x 17.7 to 452.6
``s_axil_awaddr``                         North  x 15.8 to 394.1           x 15.8 to 442.1
``s_axil_rdata``                          North  x 396.0 to 441.1          x 376.8 to 448.8
``s_axil_wdata``                          North  x 363.3 to 411.3          x 372.9 to 422.9
``s_axil_bresp``, ``s_axil_rresp``        North  x 314.4 to 320.1          x 325.9 to 333.6
``s_axil_wstrb``                          North  x 358.5 to 361.4          x 367.2 to 371.0
AXI4-Lite handshakes                      North  x 357.6 to 389.3          x 370.1 to 411.3
``clk``                                   North  x 447.8                   x 456.5
``reg_clk``                               North  x 372.9                   x 366.2
``irq``                                   North  x 414.2                   x 455.5
``rst_n``                                 North  x 445.9                   x 453.6
``reg_rst_n``                             North  x 446.9                   x 454.5
``scan_in``                               East   y 573.7 to 1,290.2        y 573.7 to 579.6
``scan_en``                               East   y 1,160.9                 y 1,143.2
``scan_mode``                             East   y 1,023.9                 y 903.0
``scan_out``                              East   y 823.2 to 835.8          y 833.3 to 846.7
========================================  =====  ========================  ========================

Note that ``scan_in[7:4]`` moved 710.6 um south, from y 1,287.7 to
1,290.2 um to y 577.1 to 579.6 um, and now stand beside ``scan_in[3:0]``
as the pin placer chose. The ``s_code_`` stream moved 108.4 um north,
``m_resid_`` 97.4 um south and ``scan_mode`` 121.0 um south. No other pin
moved by more than 51.8 um along its edge (``s_axil_rdata[10]``).

15.3 Clocks
-----------

The tree is built of buffers only, as release 4.0's was, and each
second-level gate is moved to the centre of its sinks before the tree is
built. Both insertion delays fell. The figures are given below in ns: the
mean arrivals as the hand-off SDC is written, the earliest and latest from
the final report stage.

======================================  ==============  ==============
Figure (ns)                             Release 4.0     Release 4.1
======================================  ==============  ==============
``clk`` mean arrival, slow / fast       2.716 / 1.142   2.544 / 1.091
``reg_clk`` mean arrival, slow / fast   2.500 / 1.056   2.428 / 1.013
``clk`` earliest to latest, slow        2.692 to 2.830  2.544 to 2.691
``clk`` earliest to latest, fast        1.107 to 1.269  1.068 to 1.219
``reg_clk`` earliest to latest, slow    2.523 to 2.537  2.455 to 2.471
``reg_clk`` earliest to latest, fast    1.059 to 1.070  1.018 to 1.029
======================================  ==============  ==============

The mean insertion delay fell by 0.172 ns on ``clk`` and 0.072 ns on
``reg_clk`` at the slow corner, and by 0.051 and 0.043 ns at the fast
corner, so ``reg_clk`` now arrives 0.116 ns before ``clk`` at the slow
corner and 0.078 ns before it at the fast corner. The rising arrivals of
``clk`` spread over 0.147 ns at the slow corner, within the
specification's bound of 0.155 ns, and the falling ones over 0.201 ns.
The chip's own skew between the two clock pins counts on top, as in
section 3.

The reference registers are now
``u_predictor.u_residuals.tasks_buffered[0]$_DFF_PP0_/CLK`` for ``clk``
and ``u_regbank.write_data[13]$_DFFE_PP_/CLK`` for ``reg_clk``, in both
modes. Apart from their comment lines and these two pins, the func SDC
(982 lines) and the shift SDC (966 lines) are the same as release 4.0's,
line for line.

15.4 Timing models
------------------

Both models of both releases hold the same 762 timing groups in 68 port
and arc groups at each corner, for the same pins, related pins and timing
types. The clock pins' arcs are given below.

======================================  =======  =======  =======  =======
Arc                                     4.0      4.1      4.0      4.1
                                        slow     slow     fast     fast
======================================  =======  =======  =======  =======
``clk`` minimum period                  8.441    8.467    3.488    3.516
``reg_clk`` minimum period              9.798    10.843   4.019    4.435
``clk`` clock-tree path, latest         2.845    2.693    1.294    1.237
``reg_clk`` clock-tree path, latest     2.563    2.498    1.104    1.062
======================================  =======  =======  =======  =======

The minimum periods stay under 8.51 and 17.02 ns, that of ``clk`` by
0.043 ns at the slow corner. The shorter trees alone move the port arcs
at the slow corner by about 0.17 ns on ``clk`` and 0.07 ns on
``reg_clk``, setup up and clock-to-output and hold down. The arcs that
changed most at the slow corner are listed below, with every one that
moved by 1 ns or more, and the budget that each sits in (section 4).

=========================================  =======  =======  =======  =======  ============
Arc                                        4.0      4.1      4.0      4.1      Budget
                                           slow     slow     fast     fast
=========================================  =======  =======  =======  =======  ============
``s_axil_arvalid`` setup                   0.639    3.577    0.161    1.190    AXI4-Lite
``rst_n`` setup                            -1.891   0.227    -0.788   0.019    Reset
``s_axil_araddr`` setup                    2.223    3.701    0.741    1.162    AXI4-Lite
``reg_rst_n`` setup                        -1.834   -0.882   -0.799   -0.334   Reset
``scan_in`` setup on ``clk``               -1.446   -0.673   -0.659   -0.352   Shift
``m_sample_tlast`` clock-to-output         3.951    3.268    1.620    1.381    Streams
``m_sample_tvalid`` clock-to-output        4.136    3.464    1.701    1.446    Streams
``s_axil_rdata`` clock-to-output           3.289    3.852    1.385    1.550    AXI4-Lite
``scan_out`` clock-to-output on ``clk``    4.019    3.602    1.647    1.500    Shift
``m_sample_tready`` setup                  0.251    0.666    0.006    0.119    Streams
``s_prev_tvalid`` setup                    -0.548   -0.141   -0.336   -0.241   Streams
``m_resid_tready`` hold                    2.061    1.670    0.866    0.733    Streams
=========================================  =======  =======  =======  =======  ============

Among the port arcs only the setup of ``s_axil_arvalid``, ``rst_n`` and
``s_axil_araddr`` moved by 1 ns or more, by 2.938, 2.118 and 1.478 ns at
the slow corner. No other port arc moved by more than 0.350 ns at the slow corner or 0.115 ns
at the fast corner, the early clock-to-output groups aside. The outputs'
earliest clock-to-output, the smaller of rise and fall in those early
groups, fell by at most 0.611 ns at the slow corner and 0.242 ns at the
fast corner (``m_sample_tvalid``).

With the mean insertion delays of section 15.3 added to a setup and taken
from a clock-to-output, at the slow corner the tightest stream input is
``m_resid_tready``, at 4.196 ns of its 4.8 ns, and the tightest AXI4-Lite
input ``s_axil_araddr``, at 6.129 ns of 9.0 ns. The latest outputs are
``s_prev_tready`` and ``s_code_tready`` at 3.877 and 3.706 ns of 4.8 ns,
and ``s_axil_rdata`` at 1.424 ns of 9.0 ns. Every hold arc lies below the
mean insertion delay of its clock, by at least 0.160 ns (``scan_in`` on
``clk`` at the fast corner).

At the slow corner the pins' capacitance changed on 381 of the 392 pins,
most on ``scan_in[5]``, from 0.152 to 0.014 pF. Five
outputs now allow 0.6 pF instead of 0.3 pF: ``m_resid_tvalid``,
``m_sample_tlast``, ``m_sample_tvalid``, ``s_axil_rdata[19]`` and
``s_axil_rdata[21]``.

15.5 Function at the ports
--------------------------

What the chip sees differently at the ports is given below (interface
specification, sections 2, 4 and 5, and design review, section 8).

=====================================  =============================  ==============================
Case                                   Release 4.0                    Release 4.1
=====================================  =============================  ==============================
``ID``                                 0x4853_4405                    0x4853_4406
``STATUS.DONE`` set and                a few cycles after the pass's  two ``clk`` cycles (one
``STATUS.BUSY`` falling                last beat                      ``reg_clk`` cycle) later than
                                                                      in release 4.0
Pass 1 at U_max 32, escapes case       1,036 ``clk`` cycles a         999, one residual a cycle
(top-level testbench, section 3)       thousand residuals             through steps of up to 64
                                                                      bits
``rst_n`` asserted after a pass's      the pass could be reported     the pass is reported whole
last beat, before DONE                 in part                        or not at all
START whose AW and W handshakes were   the write flags behind it      may still start its pass,
both taken before ``reg_rst_n`` is     were cleared asynchronously    without a write response
asserted
=====================================  =============================  ==============================

A START is refused while ``STATUS.BUSY`` reads 1, so a host that writes
the next START as soon as a pass's last beat is taken is refused for two
``clk`` cycles longer than on release 4.0. A host that waits for DONE sees
only the later DONE.

16 Changes from release 4.1 to release 4.2
==========================================

Release 4.2 is laid out again from synthesis with release 4.1's function.
Its edge was compared with release 4.1's view by view, as in section 15:
the LEF abstracts pin by pin (edge, layer, shape and place) and strap by
strap, the Liberty models as lists of timing groups and then by value, at
a slew of 0.0966 ns and a load of 20 fF, each figure the larger of rise
and fall over the bits of a port group, and the hand-off SDCs line by
line. The netlists were read only for the clock tree cells, the clock
gates, the ties on the SRAM inputs and the standard-cell area. Release
4.1's figures come from the views and reports of its release run on
commit ``720a0d6``, whose final DEF equals that of the recording run of
section 15 (runs record "Run release_4_1"), and they equal section 15's
where both give them. Release 4.2's figures come from the views and
reports of the recording run on commit ``e473da6``, whose final DEF
equals that of trial R3b (runs record "Run release_4_2"). The GDS, the SPEF files and the antenna
statements were not compared, and the power was not computed again.

The figures of both releases were read from the files given below.

====================================  ============================================
Figures                               Source
====================================  ============================================
Die, core, cells that size the core   Floorplan stage's log (``floorplan.log``)
Abstract, obstructions, straps, pins  LEF abstract (``hsd_top.lef``)
Clock gates, clock tree cells, ties   Final netlist (``final.v``) and the gate
                                      stage's log (``gate_levels.log``)
Final standard-cell area              Final netlist, cells other than fill, with
                                      the sizes of the cell library's LEF
Scan chains                           Scan chain report (``scan_chains.rpt``)
Mean clock arrivals                   Log of the session that writes the
                                      hand-off SDC
Earliest and latest clock arrivals    Final report stage's clock latency report
                                      (``final_clock_latency.rpt``)
Arcs, pin capacitance, limits         Liberty models (``hsd_top.slow.lib``,
                                      ``hsd_top.fast.lib``)
Reference pins, constraints           Hand-off SDCs (``hsd_top.func.sdc``,
                                      ``hsd_top.shift.sdc``)
====================================  ============================================

16.1 The block
--------------

The block as a whole changed as given below.

===============================  ==========================  ==========================
Item                             Release 4.1                 Release 4.2
===============================  ==========================  ==========================
``ID``                           0x4853_4406                 unchanged
Die                              2,349.44 x 1,679.42 um      2,340.32 x 1,671.86 um
Core                             439 rows of 4,853 sites     437 rows of 4,834 sites
Abstract size                    2,349.52 x 1,680.76 um      2,340.40 x 1,673.20 um
Obstructions                     Metal1 to Metal5 and        unchanged
                                 TopMetal1, whole die
Supply straps                    61 ``VDD``, 62 ``VSS``      same number and x, 7.56
                                 on TopMetal1                um shorter
Signal pins                      392 (239 in, 153 out)       same names, directions,
                                                             edges, layers and shapes
Tie cells on SRAM inputs         349 on 1,428 pins, up to    unchanged
                                 8 pins each
Clock gates                      813                         739
Clock tree cells                 3,332 on ``clk``, 83 on     3,098 on ``clk``, 72 on
                                 ``reg_clk``, buffers only   ``reg_clk``, buffers only
Scan chains                      892 x 4, 891 x 3, 276       892 x 2, 891 x 5, 276
===============================  ==========================  ==========================

The die is 9.12 um narrower and 7.56 um lower, 33,010 um2 or 0.84%
smaller, and at 3,912,687 um2 it lies inside the outline of 3,914,000 um2.
The core is sized for 1,403,000 um2 of cells in place of 1,420,000 um2
(specification, section 8.1). The final standard cells take 1,402,119 um2
against 1,413,096 um2, and with the SRAMs they fill 55.98% of the core.
Synthesis gives 6,515 registers against 6,517. The clock gates are 3 unit
gates, 644 inferred and 92 always open, against 560 inferred and 250
always open in release 4.1. Synthesis now also gates the configuration
copy, the bit window's word buffer and word count and the lanes' stage 6
registers, and each always-open gate takes up to 16 sinks in place of 8
(specification, section 6.4). The clock tree cells include 6 trim buffers
on ``clk`` and 16 delay buffers at the root of ``reg_clk``, against 7 and
13. A full shift still takes 892 cycles. The power at the workload is
26.39 mW against 29.848 mW (runs records "Run release_4_2" and "Run
release_4_1").

16.2 Pins
---------

Every signal pin kept its edge, layer and shape. With the smaller die the
north edge lies 7.56 um lower and the east edge 9.12 um further west, and
381 of the 392 pins also moved along their edge. The groups are listed
below by the lower-left corner of their shapes.

========================================  =====  ========================  ========================
Pins                                      Edge   Release 4.1 (um)          Release 4.2 (um)
========================================  =====  ========================  ========================
``s_code_``                               West   y 1,382.6 to 1,438.1      y 1,305.3 to 1,360.8
``m_resid_``                              West   y 908.9 to 937.4          y 949.2 to 977.7
``s_resid_``                              West   y 600.6 to 656.0          y 598.1 to 653.5
``s_prev_``                               West   y 471.2 to 499.8          y 469.5 to 498.1
``m_sample_``                             West   y 391.4 to 446.9          y 413.3 to 468.7
``s_axil_araddr``                         North  x 17.7 to 452.6           x 17.7 to 449.7
``s_axil_awaddr``                         North  x 15.8 to 442.1           x 15.8 to 432.5
``s_axil_rdata``                          North  x 376.8 to 448.8          x 384.5 to 444.0
``s_axil_wdata``                          North  x 372.9 to 422.9          x 362.4 to 418.1
``s_axil_bresp``, ``s_axil_rresp``        North  x 325.9 to 333.6          x 345.1 to 350.9
``s_axil_wstrb``                          North  x 367.2 to 371.0          x 366.2 to 369.1
AXI4-Lite handshakes                      North  x 370.1 to 411.3          x 365.3 to 413.3
``clk``                                   North  x 456.5                   x 451.7
``reg_clk``                               North  x 366.2                   x 364.3
``irq``                                   North  x 455.5                   x 450.7
``rst_n``                                 North  x 453.6                   x 361.4
``reg_rst_n``                             North  x 454.5                   x 363.3
``scan_in``                               East   y 573.7 to 579.6          y 573.7 to 1,285.2
``scan_en``                               East   y 1,143.2                 y 1,195.3
``scan_mode``                             East   y 903.0                   y 1,297.8
``scan_out``                              East   y 833.3 to 846.7          y 829.1 to 841.7
========================================  =====  ========================  ========================

Note that ``scan_in[7:1]`` moved 705.6 um north, from y 574.5 to 579.6 um
to y 1,280.1 to 1,285.2 um, and now stand just south of ``scan_mode``, as
the pin placer chose, while ``scan_in[0]`` stays at y 573.7 um.
``scan_mode`` moved 394.8 um north. ``rst_n`` and ``reg_rst_n`` moved 92.2
and 91.2 um west, from beside ``clk`` to beside ``reg_clk``, and the
``s_code_`` stream moved 77.3 um south. No other pin moved by more than
52.1 um along its edge (``scan_en``).

16.3 Clocks
-----------

The tree is built of buffers only, as release 4.1's was, behind fewer and
larger groups of the always-open gates. Both insertion delays changed
little. The figures are given below in ns: the mean arrivals as the
hand-off SDC is written, the earliest and latest from the final report
stage.

======================================  ==============  ==============
Figure (ns)                             Release 4.1     Release 4.2
======================================  ==============  ==============
``clk`` mean arrival, slow / fast       2.544 / 1.091   2.561 / 1.058
``reg_clk`` mean arrival, slow / fast   2.428 / 1.013   2.457 / 1.039
``clk`` earliest to latest, slow        2.544 to 2.691  2.551 to 2.686
``clk`` earliest to latest, fast        1.068 to 1.219  1.030 to 1.149
``reg_clk`` earliest to latest, slow    2.455 to 2.471  2.485 to 2.495
``reg_clk`` earliest to latest, fast    1.018 to 1.029  1.047 to 1.055
======================================  ==============  ==============

The mean insertion delay grew by 0.017 ns on ``clk`` and 0.029 ns on
``reg_clk`` at the slow corner. At the fast corner it fell by 0.033 ns on
``clk`` and grew by 0.026 ns on ``reg_clk``. ``reg_clk`` now arrives 0.104
ns before ``clk`` at the slow corner and 0.019 ns before it at the fast
corner. The rising arrivals of ``clk`` spread over 0.135 ns at the slow
corner, within the specification's bound of 0.155 ns, and the falling
ones over 0.165 ns. The chip's own skew between the two clock pins counts
on top, as in section 3.

The reference registers are now
``u_predictor.u_residuals.g_lane[0].u_fifo.word[0][6]$_DFFE_PP_/CLK`` for
``clk`` and ``u_regbank.pass_running$_DFFE_PP_/CLK`` for ``reg_clk``, in
both modes. Apart from these two pins, the func SDC (982 lines) and the
shift SDC (966 lines) are the same as release 4.1's, line for line, their
comment lines included.

16.4 Timing models
------------------

Both models of both releases hold the same 762 timing groups in 68 port
and arc groups at each corner, for the same pins, related pins and timing
types. The clock pins' arcs are given below.

======================================  =======  =======  =======  =======
Arc                                     4.1      4.2      4.1      4.2
                                        slow     slow     fast     fast
======================================  =======  =======  =======  =======
``clk`` minimum period                  8.467    8.435    3.516    3.478
``reg_clk`` minimum period              10.843   9.514    4.435    3.945
``clk`` clock-tree path, latest         2.693    2.693    1.237    1.171
``reg_clk`` clock-tree path, latest     2.498    2.521    1.062    1.088
======================================  =======  =======  =======  =======

The minimum periods stay under 8.51 and 17.02 ns, that of ``clk`` by
0.075 ns at the slow corner. The mean insertion delays moved by 0.033 ns
at most, so the changes of the port arcs come from the paths inside the
block. The arcs that changed most at the slow corner are listed below,
with every one that moved by 1 ns or more, and the budget that each sits
in (section 4).

=========================================  =======  =======  =======  =======  ============
Arc                                        4.1      4.2      4.1      4.2      Budget
                                           slow     slow     fast     fast
=========================================  =======  =======  =======  =======  ============
``s_axil_araddr`` setup                    3.701    1.250    1.162    0.340    AXI4-Lite
``rst_n`` setup                            0.227    -1.793   0.019    -0.734   Reset
``s_axil_arvalid`` setup                   3.577    2.024    1.190    0.674    AXI4-Lite
``s_code_tvalid`` setup                    0.978    -0.425   0.279    -0.246   Streams
``reg_rst_n`` setup                        -0.882   -1.808   -0.334   -0.785   Reset
``s_axil_wvalid`` setup                    0.578    -0.190   0.181    -0.146   AXI4-Lite
``m_sample_tvalid`` clock-to-output        3.464    4.168    1.446    1.701    Streams
``s_axil_rdata`` clock-to-output           3.852    3.272    1.550    1.372    AXI4-Lite
``scan_in`` setup on ``clk``               -0.673   -1.225   -0.352   -0.449   Shift
``s_resid_tvalid`` hold                    1.889    1.411    0.839    0.675    Streams
``scan_in`` setup on ``reg_clk``           -1.684   -1.278   -0.660   -0.539   Shift
``s_prev_tready`` clock-to-output          6.421    6.027    2.552    2.370    Streams
=========================================  =======  =======  =======  =======  ============

Among the port arcs only the setup of ``s_axil_araddr``, ``rst_n``,
``s_axil_arvalid`` and ``s_code_tvalid`` moved by 1 ns or more, falling by
2.451, 2.020, 1.553 and 1.403 ns at the slow corner. No other port arc
moved by more than 0.366 ns at the slow corner (the clock-to-output of
``m_sample_tdata``) or 0.102 ns at the fast corner, the early
clock-to-output groups aside. The outputs' earliest clock-to-output, the
smaller of rise and fall in those early groups, fell by at most 0.119 ns
at the slow corner (``m_resid_tdata``) and 0.093 ns at the fast corner
(``s_prev_tready``), and grew by up to 0.633 ns (``m_sample_tvalid``).

With the mean insertion delays of section 16.3 added to a setup and taken
from a clock-to-output, at the slow corner the tightest stream input is
``m_resid_tready``, at 3.932 ns of its 4.8 ns, and the tightest AXI4-Lite
input ``s_axil_arvalid``, at 4.481 ns of 9.0 ns. The latest outputs are
``s_prev_tready`` and ``s_code_tready`` at 3.466 and 3.365 ns of 4.8 ns,
and ``s_axil_wready`` at 1.099 ns of 9.0 ns. Every hold arc lies below the
mean insertion delay of its clock, by at least 0.173 ns (``scan_in`` on
``clk`` at the fast corner).

At the slow corner the pins' capacitance changed on 381 of the 392 pins,
most on ``scan_in[6]``, from 0.263 to 0.043 pF. Thirteen bits of
``m_sample_tdata`` now present 0.115 to 0.185 pF against at most 0.007 pF,
and ``s_prev_tready`` 0.164 pF against 0.014 pF. These fourteen outputs
now allow 0.6 pF instead of 0.3 pF: ``s_prev_tready`` and
``m_sample_tdata[29:24]``, ``[31]``, ``[57]`` and ``[63:59]``.
``m_resid_tvalid``, ``m_sample_tvalid``, ``s_axil_rdata[19]`` and
``s_axil_rdata[21]`` allow 0.3 pF again, and ``m_sample_tlast`` keeps its
0.6 pF.

16.5 Function at the ports
--------------------------

Releases 4.1 and 4.2 behave alike at every port and register, and ``ID``
reads 0x4853_4406 in both, so the chip cannot tell them apart by ``ID``
(interface specification, section 4). The configuration copy takes no
reset, but outside a pass every read of it is masked, and no port, status
bit or gate latch depends on it before the first start (specification,
section 6.1, and design review, section 9). What section 15.5 lists
holds for release 4.2 as well.
