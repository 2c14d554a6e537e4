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
resets, scan, the supply and the block's state of sign-off.

Every figure in sections 1 to 10 comes from the final layout of release
1.0 and names the run record that gives it. Release 1.1 adds one register
by an ECO on that layout; section 11 lists what it changes at the
boundary. The README gives each release's commit.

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

The abstract is 2,340.88 by 1,673.20 um. The die inside it runs from
(0.08, 1.34) to (2,340.88, 1,673.20) um in the block's coordinates, which
the GDS, the LEF and the DEF share; the abstract's outline starts at the
coordinate origin, so a strip of 0.08 um on the west and 1.34 um on the
south lies inside the abstract and outside the drawn die.

=====  ======  =====  =====================================================
Edge   Layer   Pins   Ports, from the west or north end
=====  ======  =====  =====================================================
North  Metal2  103    ``s_axil_awaddr``, ``s_axil_araddr`` (x 15.8 to
                      449.7 um), ``clk`` (x 139.7), ``s_axil_bresp``,
                      ``s_axil_rresp``, ``s_axil_rdata``, ``reg_clk`` (x
                      368.1), ``s_axil_wdata``, ``s_axil_wstrb`` and the
                      AXI4-Lite handshakes, ``rst_n`` (x 432.5),
                      ``reg_rst_n`` (x 450.7), ``irq`` (x 451.7)
West   Metal3  271    ``s_code_`` (y 1,295.3 to 1,350.7 um), ``m_resid_``
                      (y 956.7 to 985.3), ``s_resid_`` (y 595.5 to 651.0),
                      ``s_prev_`` (y 469.5 to 498.1), ``m_sample_`` (y
                      411.6 to 467.0)
East   Metal3  18     ``scan_mode`` (y 873.6), ``scan_out`` (y 832.4 to
                      844.2), ``scan_en`` and ``scan_in`` (y 1,286.9 to
                      1,297.8)
=====  ======  =====  =====================================================

The block routes its signals on Metal1 to Metal5, and its abstract
obstructs Metal1 to Metal5 and TopMetal1 over the whole die. The chip may
route over the block on TopMetal2 only.

The supply pins are the block's TopMetal1 straps: 61 ``VDD`` and 62
``VSS`` straps, 2.2 um wide, running north to south over the core (1,652.3
um long), each net on a pitch of 37.8 um, the first ``VSS`` strap at x
22.58 um and the first ``VDD`` strap at x 41.48 um. The chip's grid
connects to them from TopMetal2 with vias onto the straps, anywhere along
their length. The straps feed the block's Metal5 straps and the Metal1
rails through via stacks, and the SRAMs' supply pins through Metal5 straps
across them.

3 Clocks
========

``clk`` (117.5 MHz) and ``reg_clk`` (58.75 MHz) must come from one source.
Every rising edge of ``reg_clk`` must coincide with a rising edge of
``clk`` at the block's pins. The paths between the two clocks inside the
block are timed as synchronous, with one ``clk`` period for setup, and with
100 ps of pin skew added to their setup and hold uncertainty (specification,
section 6.1). The chip must therefore hold the skew of ``reg_clk`` against
``clk`` at the block's pins within +/-100 ps at the slow and the fast
corner; this is a chip-level check, which the block's own run cannot make.

The insertion delay of each clock, from its pin to the register clock pins
of the final layout, is given below (runs record "Run release_1_0"). Mean
is sign-off's mean arrival over the rising-edge registers, midway between
early and late with its 5% derating; earliest and latest are the extremes
over all register and SRAM clock pins without derating, the SRAMs'
internal clock delay included, and the spread is their difference. All
are taken with the sign-off constraints' ``sg13g2_buf_4`` driving the
clock pins. With an ideal edge at the pins the mean arrivals are shorter:
1.221 and 0.560 ns for ``clk`` and 1.251 and 0.538 ns for ``reg_clk`` at
the slow and fast corners (the session that writes the hand-off SDC). The
Liberty models' clock-tree arcs are tables of the input slew, so the chip
can read the delay for its own driver.

===========  ======  =========  ========  ========  ========
Clock        Corner  Mean (ns)  Earliest  Latest    Spread
                                (ns)      (ns)      (ns)
===========  ======  =========  ========  ========  ========
``clk``      slow    1.286      1.217     1.418     0.202
``clk``      fast    0.582      0.544     0.652     0.107
``reg_clk``  slow    1.278      1.278     1.292     0.014
``reg_clk``  fast    0.547      0.544     0.555     0.010
===========  ======  =========  ========  ========  ========

The two trees' mean insertion delays differ by 0.008 ns at the
slow corner and 0.035 ns at the fast one. The block's crossing
paths are timed with these delays in place, so the chip balances the two
clock *pins* against each other, not the registers behind them. To balance
its own registers against the block's, the chip counts the mean insertion
delay above behind each pin; the Liberty models give the same latency as
their ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

4 Port budgets and the hand-off constraints
===========================================

The budgets below are those of the handed-off SDC, as the specification
gives them (section 9). The input and output delays count from the
clock's arrival at one reference register inside the block: the register
whose arrival lies nearest the mean arrival of its clock's registers at
both corners. The hand-off SDC names that register's clock pin with
``-reference_pin``; it holds no ``source`` line and no path, so it stands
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

The reference registers of the final layout are
``u_predictor.u_line_store.g_lane[0].u_fifo.word[2][14]$_DFFE_PP_/CLK``
for ``clk`` and ``u_regbank.read_data[31]$_DFFE_PP0P_/CLK`` for
``reg_clk`` (runs record "Run release_1_0", section 3). The sign-off run drives every input with ``sg13g2_buf_4``; the hand-off
SDC leaves the driving cells out, and the chip's own drivers take their
place. The loads of the sign-off constraints stay: 20 fF on the stream
outputs and 30 fF on AXI4-Lite and ``irq``.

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

The block needs no order between the two resets: either may be asserted
or released first, and they may overlap. Each domain is cleared by its own
reset and sees the other's as a sampled level, and either reset clears
both ends of every event handshake between the domains (specification,
section 6.2). At power-up both must be held for their minimum length
with both clocks running. After a release every ready signal stays low for
up to 4 cycles of its clock. The testbench runs each reset alone in
mid-traffic and both at their minimum length (tests ``reset_alone`` and
``reset_min``).

6 Scan and test
===============

``scan_mode`` and ``scan_en`` are held low in functional operation. In
shift mode the tester drives both clock pins at 25 MHz (40 ns) in phase,
with ``scan_mode`` and ``scan_en`` high; the resets then reach the flops
straight from their pins, the clock gates are held open and the SRAMs are
disabled. There are eight chains:

=====  ===========  ======================  =================================
Chain  Clock        Flops                   Ports
=====  ===========  ======================  =================================
0-5    ``clk``      873 each                ``scan_in[5:0]``, ``scan_out[5:0]``
6      ``clk``      867                     ``scan_in[6]``, ``scan_out[6]``
7      ``reg_clk``  242                     ``scan_in[7]``, ``scan_out[7]``
=====  ===========  ======================  =================================

The chains hold every flop of the block; the SRAMs are not on them and
have no test of their own (below). ``make scan-sim`` shifts a pattern
through every chain of the final netlist (runs record "Run
release_1_0").

7 SRAM pins that are tied
=========================

Each SRAM's ``A_DLY`` and ``B_DLY`` inputs are tied to 1, as the macro's
datasheet asks; its timing model ignores them. The built-in self-test
ports (``*_BIST_EN``, ``*_BIST_CLK``, ``*_BIST_MEN``, ``*_BIST_WEN``,
``*_BIST_REN``, ``*_BIST_ADDR``, ``*_BIST_DIN``, ``*_BIST_BM``) are tied to
0: the block has no memory self-test, and the chip cannot reach the SRAMs
from outside except through the decoder's own data paths.

8 Power and IR drop
===================

The block's static IR drop is limited to 3% on each rail. With ideal
supplies on its TopMetal1 pins and the workload's activity at the typical
corner it measured 0.029% on VDD and 0.028% on VSS, at 52.15 mW (runs
record "Run release_1_0"). The chip's grid adds its own drop from the pads
to these pins. Since the drops add and the specification's 3% holds for
the whole path from the pads to the cells, the chip's grid may use 3% less
the block's figure on each rail at the block's pins, that is up to
2.97% on each rail.

9 Timing models' limits
=======================

The Liberty models hold, for the func mode at one corner each: setup and
hold of every input against its clock, clock-to-output of every output,
the minimum period and pulse width of each clock pin, the clock trees'
insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``,
the pins' capacitance and the outputs' limits. They hold no power data, no
combinational arcs (every port is registered) and no shift mode. ``scan_en``
and ``scan_mode`` are held at 0 in them.

The chip must still time flat, with the netlist, the SPEF and the hand-off
SDC, or check by other means:

* the skew of ``reg_clk`` against ``clk`` at the block's pins (section 3);
* the assertion of ``rst_n`` and ``reg_rst_n`` from the pad to the pins,
  whose bound inside the block is a maximum delay that the models do not
  carry;
* scan shift, whose constraints are the shift SDC;
* its own on-chip variation and crosstalk across the block's edge, which
  the models, taken at the block's corners, leave out.

``make check-views`` checks the folder as it is handed off: every file is
there, each mode's SDC has no ``source`` line and no path and gives the
budgets above against one reference pin for each clock, and the abstract
gives a diffusion area on every output and, on every input that drives a
gate, a gate area equal to the gates that its net reaches in the final
netlist. The abstract also gives the metal area of each pin's net inside
the block on each layer, and the inputs that drive no gate (the two low
address bits of each AXI4-Lite address and the two unread ``tlast``
inputs) give no gate area.

Release 1.1's GDS was also run with the kit's antenna deck changed so that
a diode counts only from the layer at which it joins the net (``make
eco-antenna-strict``, runs record "Run antenna_strict"). It gave no
marker, the inputs' nets included, with no credit for a driver in the
chip. The chip's own metal on those nets is judged by the chip's check
from the abstract's figures.

10 Sign-off state
=================

The release is signed off by the whole sign-off run with the release bars
(runs record "Run release_1_0"), and the project's own checks of ``make
signoff`` passed with it. Release 1.1 is signed off the same way, together
with release 1.0 rebuilt as its base (runs record "Run release_1_1"). The README's table of targets against results
gives its figures.

11 Release 1.1 (ECO 1)
======================

Release 1.1 is release 1.0 with the read-only register ``ERROR_WORD``
added by an ECO on release 1.0's routed database (interface
specification, section 4.1; runs record "ECO 1"). Every cell of release
1.0 stays where it was, and the outline, the pins and their order are
unchanged. ``make eco-views`` writes release 1.1's views into
``build/eco1/views/``, with the same files, corners and commands as in
section 1, and ``make eco-check-views`` checks them; ``build/hsd/views/``
keeps release 1.0's. The chip takes one set or the other, never a mix.

What changed at the block's boundary is listed below. The figures come
from the views of run "ECO 1".

=======================  ======================  ======================
Item                     Release 1.0             Release 1.1
=======================  ======================  ======================
Register map             0x00 to 0x30            0x34 ``ERROR_WORD``
                                                 added (read-only)
Scan chain 0 (``clk``)   873 flops               942 flops
Scan chains 1 to 6       873 (chain 6: 867)      unchanged
Scan chain 7             242 flops               276 flops
(``reg_clk``)
``clk`` mean arrival,    1.221 / 0.560 ns        1.229 / 0.563 ns
slow / fast
``reg_clk`` mean         1.251 / 0.538 ns        1.274 / 0.547 ns
arrival, slow / fast
``clk`` reference pin    ``u_predictor.          ``u_predictor.
                         u_line_store.g_lane     u_carry_store.u_high.
                         [0].u_fifo.word[2]      read_data[20]
                         [14]$_DFFE_PP_/CLK``    $_DFFE_PP_/CLK``
``reg_clk`` reference    ``u_regbank.            ``u_regbank.
pin                      read_data[31]           data_held
                         $_DFFE_PP0P_/CLK``      $_DFFE_PP0P_/CLK``
=======================  ======================  ======================

The 103 new flops are scan flops. The 69 on ``clk`` were inserted into
chain 0 beside their logic and the 34 on ``reg_clk`` into chain 7, so a
shift now takes 942 cycles instead of 873.

Every other Liberty arc moved by 0.121 ns or less at the slow corner. The
arcs of the register bank's read path, which now sums the error position,
moved more, as listed below.

==================================  ==========  ==========  ==========
Arc (slow corner, largest value)    Release     Release     Change
                                    1.0 (ns)    1.1 (ns)
==================================  ==========  ==========  ==========
``reg_clk`` minimum period          5.000       14.860      +9.860
``s_axil_araddr`` setup             2.512       4.439       +1.927
``s_axil_arvalid`` setup            1.669       4.201       +2.532
``s_axil_araddr`` hold              0.940       0.694       -0.246
``s_axil_arvalid`` hold             0.832       1.128       +0.296
==================================  ==========  ==========  ==========

The minimum period of 14.860 ns stays under the 17.02 ns of ``reg_clk``,
and the AXI4-Lite setup of 4.439 ns with the 7.7 ns outside stays within
the period. The arcs were compared table by table, by their largest
value; the fast corner's changes go the same way and are smaller.
