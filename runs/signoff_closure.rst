.. ============================================================================
.. signoff_closure.rst   Whole sign-off run from a clean checkout, locked outline
.. ============================================================================

=====================
Run signoff_closure
=====================

1 Layout and method
===================

The run judged commit ``b9a2c42``: the frozen RTL, the limits with the
outline goal of RTL freeze (``die_area_um2`` at most 3,914,000 um2), the
history file kept as its own module through synthesis, and the final
report stage that measures the file whole. A fresh clone of that commit
with an empty build folder ran ``make signoff SIGNOFF_ARGS=--record``: the
whole flow from synthesis to GDS and the hand-off views, the sign-off
command with ``--record``, and then the project's own checks. It took 51.7
minutes, about 39 of them in the sign-off command, and exited 0.
``runs/signoff.csv`` is the file that this run's ``--record`` wrote.

The same flow in a separate build folder of the working tree gave a
``final.def``, ``final.v`` and ``synth.v`` equal byte for byte to those of
the clean clone.

2 Results
=========

The command passed every check. The lines below are from its report.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
         cells 95524 cells (at most 99000), buffers and ties aside
   PASS  slack        39 of 39 items passed
         setup/func/slow_1p08V_125C 0.1968 ns, u_decoder.u_window.window[2]
               to u_decoder.u_window.window[114]
         hold/func/fast_1p32V_m40C 0.051482 ns, scan_in[3] to
               u_predictor.g_lane[0].u_lane.prediction_carry[12]/SCD
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      all 29 of 30 caught, control 17 of 20 caught
   PASS  coverage     lines 96.968 %, branches 95.03 %
   PASS  power        total 52.15 mW on the run test=workload, corner typ_1p20V_25C
   PASS  ir           drop/VDD 0.028667 %, drop/VSS 0.027833 % (at most 3)
   PASS  drc          ran 590 KLayout rules, 0 violations
   PASS  lvs          13 of 13 items passed
   PASS  goals        3 of 3 items passed
         die_area_um2 3.9135e+06 (at most 3.914e+06)
   SIGNOFF PASS hsd: 29 passed; not applicable: frozen, rebuilt, levels,
         faults, record

The project's own checks of ``make signoff`` gave the lines below.

.. code-block:: text

   scan: 8 chains shift 969 bits each (873 flops in chains 0 to 5, 867 in
         chain 6, 242 in chain 7, each pattern out after its length)
   control: 13 control outputs known for 64 cycles after reset
   backend: placed utilization 54.8% against 0% to 56%, passes
   backend: final utilization 55.6% against 54% to 56%, passes
   backend: history file 2867 cells, 49060 um2 (storage_flops 456 (28958
            um2), write_muxes 999 (8319 um2), read_muxes 707 (7038 um2),
            shared_decode 15 (105 um2), tie_cells 0 (0 um2), unclassified
            0 (0 um2), repair_buffers 690 (4639 um2)); worst read path
            slack at the slow corner lanes 5.608 ns, gather 5.385 ns,
            passes
   backend: crossing clk_reg_clk_fast_min slack 0.120 ns against 0.1 ns, passes
   backend: crossing reg_clk_clk_fast_min slack 0.210 ns against 0.1 ns, passes
   backend: no clock-path slew limit in the constraints, check skipped
   backend: 4 of 4 checks pass

The figures are compared with the run of the frozen RTL below.

==============================  ==============  ==============
Figure                          signoff_freeze  signoff_closure
==============================  ==============  ==============
Commit                          6e391e3         b9a2c42
Synthesized cells (sign-off)    98,164          98,153
Registers                       6,344           6,347
Logic cells (size check)        95,555          95,524
Setup WNS, slow (ns)            +0.151          +0.197
Hold WNS, fast (ns)             +0.096          +0.051
Die (um)                        2,340.8 x       2,340.8 x
                                1,671.9         1,671.9
Die area goal (um2)             not locked      3,913,490
                                                (at most 3,914,000)
Standard-cell area (um2)        1,388,624       1,388,450
Utilization                     55.6%           55.6%
Wire length (m)                 5.74            5.70
Power, workload, typical (mW)   52.26           52.15
Static drop VDD / VSS           0.033 / 0.031%  0.029 / 0.028%
DRC violations                  0               0
History file (project check)    456 cells,      2,867 cells,
                                28,958 um2      49,060 um2
Verdict                         PASS            PASS
==============================  ==============  ==============

The hold figure fell by 45 ps although the timing repair of the flow was
the same; section 5 gives the cause.

3 History file
==============

Synthesis now keeps ``hsd_history_file`` as its own module and writes every
one of its cells under the path ``u_predictor.u_history.``
(specification, section 4.3). The final report stage counts them by class
on the final layout:

================  =====  ===========  =========================================
Class             Cells  Area (um2)   What it holds
================  =====  ===========  =========================================
Storage flops     456    28,957.8     24 entries of 19 bits, scan flops
Write muxes       999    8,319.0      Hold and load selection of each entry
                                      from the four write ports
Read muxes        707    7,038.1      Ten read ports of 19 bits from 24
                                      entries
Shared decode     15     105.2        Slot decode in both cones (the lanes'
                                      write and read slots share one input)
Tie cells         0      0.0
Unclassified      0      0.0
Buffers on its    690    4,639.4      Repair and hold buffers of the layout
nets                                  flow, including those that carry the
                                      read data out to every lane
Total             2,867  49,059.6
================  =====  ===========  =========================================

Its worst read paths at the slow corner on the final extraction are +5.608
ns to the lanes' operand registers (``entry[286]`` to
``g_lane[1].u_lane.diff_band1[1]``) and +5.385 ns to the carry gather word
(``entry[373]`` to ``carry_word[50]``). The old figure, 456 cells and
28,958 um2, was the storage flops alone.

The check's self-test (``make backend-selftest``) refuses a report that
gives only the flops (no line for the other classes), a report whose write
and read muxes are zero, and a late gather path, and accepts a whole
report.

Keeping the border moved little. Synthesis gave 98,160 cells and 6,347
registers against 98,171 and 6,344. The three extra registers are tail
bits of the low-entropy code tables (``codes[0]`` and ``codes[1]``, five
kept, and two of ``codes[4]`` dropped), which synthesis keeps or drops as
constants depending on the rest of the netlist; sign-off's ``rtl`` and
``equiv`` checks passed on them. The flow's own final timing read +0.136
ns of setup and +0.094 ns of hold against +0.115 and +0.098 before. Both
proofs of ``make equivalence`` passed on the new netlist (synthesized
against the RTL, and placed against synthesized).

4 Margins
=========

The ten worst setup paths of the func mode are given below, as the flow's
final report reads them with the slow corner alone on its own extraction
(``flow/final_paths.tcl``; ``scripts/path_table.py``). Cells count the
gates on the data path after the launching register, and among them the
cells that the flow's timing repair added or rebuilt (``rebuffer``,
``remap``, ``load_slew`` and the like). The wire share is the delay on the cells' input pins, the
wires' own RC delay, against the whole data path; the wires' load on each
driver counts as that cell's delay.

==  ========  ==============================  ===================================  ==============  ==========
#   Slack ns  Startpoint                      Endpoint                             Cells (repair)  Wire share
==  ========  ==============================  ===================================  ==============  ==========
1   +0.136    ``u_decoder.u_window            ``u_decoder.error_cause[0]``         29 (10)         2%
              .window[6]``
2   +0.147    ``u_decoder.u_window            ``u_decoder.staged_delta[13]``       27 (8)          2%
              .window[6]``
3   +0.147    ``u_decoder.u_window            ``u_decoder.sigma_sum[2]``           30 (11)         2%
              .window[0]``
4   +0.149    ``u_decoder.u_window            ``u_decoder.u_window.window[69]``    43 (30)         2%
              .window[0]``
5   +0.152    ``u_decoder.u_window            ``u_decoder.u_window.window[5]``     43 (26)         2%
              .window[12]``
6   +0.153    ``u_decoder.u_window            ``u_decoder.u_window.window[114]``   32 (15)         2%
              .window[2]``
7   +0.156    ``u_decoder.u_window            ``u_decoder.state[0]``               30 (5)          2%
              .window[6]``
8   +0.156    ``u_decoder.u_window            ``u_decoder.staged_delta[3]``        31 (14)         2%
              .window[8]``
9   +0.157    ``u_decoder.u_window            ``u_decoder.u_window.window[66]``    43 (27)         2%
              .window[0]``
10  +0.160    ``u_decoder.u_window            ``u_decoder.u_window.window[4]``     41 (25)         2%
              .window[12]``
==  ========  ==============================  ===================================  ==============  ==========

All ten lie in one unit, the entropy decoder's one-cycle loop
(specification, section 4.4): from the bit window's registers back to the
window, the staged delta, the sums, or the error and state registers. They
are deep (27 to 43 cells, of which the timing repair added or rebuilt 5 to
30) and short-wired. A later
ECO that touches this loop has about 0.14 ns to spend by the flow's
reading and 0.20 ns by sign-off's. Sign-off's own five worst setup paths
are the same loop: +0.1968 (``window[2]`` to ``window[114]``), +0.1981
(``window[12]`` to ``window[5]``), +0.2021 (``window[0]`` to
``error_cause[0]``), +0.2038 (``window[12]`` to ``window[4]``) and
+0.2071 ns (``window[0]`` to ``codes[11]...tail[10]``). The lane stages
keep 0.32 ns or more (specification, section 9).

The five worst hold paths at the fast corner, from the same report with
the fast corner alone, are given below with sign-off's slack of each.

=  =======  ========  ===================  ==============================================  ==============  ==========
#  Flow ns  Sign-off  Startpoint           Endpoint                                        Cells (repair)  Wire share
=  =======  ========  ===================  ==============================================  ==============  ==========
1  +0.051   +0.0515   ``scan_in[3]``       ``g_lane[0].u_lane.prediction_carry[12]``, SCD  1 (0)           13%
2  +0.053   +0.0543   ``scan_in[4]``       ``u_carry_store.u_low.read_data[29]``, SCD      1 (0)           24%
3  +0.074   +0.0712   ``scan_in[0]``       ``u_weight_store.u_low.read_data[51]``, SCD     2 (1)           7%
4  +0.076   +0.0728   ``scan_in[2]``       ``g_lane[0].u_lane.prediction_carry[3]``, SCD   2 (1)           6%
5  +0.094   +0.0934   ``retire_task[30]``  ``u_carry_store.u_high.u_macro``                2 (2)           0%
=  =======  ========  ===================  ==============================================  ==============  ==========

Names in the table leave out the leading ``u_predictor.``.

Four of the five run from a scan input port, through its port buffer, to
the scan data pin of the first flop of its chain, and are timed in the
func mode with the port's minimum input delay of 0. The fifth is an SRAM
input with two hold buffers. The worst hold of a path between registers
in the core is +0.0934 ns.

5 Two findings on correlation
=============================

The flow repaired and reported hold with both corners loaded, and read
+0.094 ns as the worst hold; sign-off read +0.051 ns. The port budgets
count from one reference register that the sign-off procedure chooses as
the one nearest the mean clock arrival at the corners loaded: for both
corners at once in the flow, for each corner alone in sign-off. At the
fast corner the two choices differ in their early arrival by about 43 ps,
which moves every port path by that much. With the fast corner alone, the
flow reads the same five paths as sign-off within 3 ps (section 4), so
the final report now takes its worst paths one corner a session. The flow's
hold repair still runs with both corners loaded and can therefore leave a
scan input path up to about 43 ps short of its margin at sign-off; here
the margin of 0.05 ns left +0.051 ns. This is a weakness of the flow that
the next layout change must mend (hold repair of the port paths in a
fast-corner session, or a margin of 0.1 ns on them). Nothing was changed
on this layout for it.

The flow's setup reading is 61 ps more pessimistic than sign-off's (+0.136
against +0.197 ns), against 29 ps on the layout of ``signoff_freeze``
(runs record "Flow and sign-off parasitics"). The worst paths are the same
loop in both.

6 Floorplan against the data flow
=================================

``runs/placement.png`` shows the final placement with no wires: the SRAMs
in dark grey, the pins as bars on the die's edges (orange the streams on
the west edge, purple AXI4-Lite on the north edge, red the clocks and
resets among them, green the scan ports on the east edge), and each
standard cell in its unit's colour: lane 0 orange, lane 1 light blue,
lane 2 green, the history file red, the entropy decoder blue, the register
bank purple, other predictor logic olive and the rest grey. A cell whose
name carries no unit takes the unit of the nearest named cell in its
fan-out (``scripts/layout_pictures.py --legend`` lists the colours).

* The entropy decoder fills most of the west half north of the pass 2
  stream logic, under the accumulator SRAM and beside the west edge's
  pass 1 stream pins, and the register bank sits in the north-west corner
  under the AXI4-Lite pins, as section 8.3 of the specification plans.
* Pass 2's stream logic and the residual buffers (olive) sit at the
  south-west, by the ``s_resid_``, ``s_prev_`` and ``m_sample_`` pins and
  the line memories.
* The lanes do not each form one region. Lane 1 takes the north centre and
  a part west of the centre, lane 2 the centre and the south-west, lane 0
  the east and the south centre. The history file sits in two clusters east of the centre, next to
  lane 0 and carry memory 0, not in the middle of all three lanes. Its
  read paths keep 5.4 ns or more, so the spread costs no timing at this
  size, but a change that lengthens stage 1 would meet the distance from
  the file to lanes 1 and 2 first.

``runs/congestion.png`` shows, for each gcell, the larger of the
horizontal and vertical use of the tracks on Metal2 to Metal5, after the
global route's layer adjustments, from the guides of its last round; the
blue boxes are the 135 gcells that the router reported as overflowing, and
the SRAMs are outlined. The use stays under 80% in 95.5% of the gcells.
The hot spot lies in the south part of the entropy decoder's region
(4,606 of the 4,638 cells in the box from (150, 560) to (600, 800) um are
the decoder's), where most of the overflow lies;
the others are the mouths of the channels in front of weight memory 1 and
carry memory 0 on the east side. The detailed router left no violation.

7 Not checked
=============

The kit's extra DRC rules and the density rules were not run, as sign-off
does for a design of over 10,000 cells, and the SRAM macros are black
boxes to DRC and LVS. The static drop is taken with ideal supplies on the
block's TopMetal1 pin shapes, so the chip's grid drop comes on top. The
power figure leaves out glitch power, since the workload runs without cell
delays. The ``rtl`` check rests 1,275 of its 20,994 compare points (among them the
weight SRAM's data inputs) on 20,000 random cycles, not on a proof. Four
mutants survive and are listed with their reasons in the testbench's notes
(``tb/README.rst``, section 4.1). The hand-off views of this run were
written before the constraints of each mode were written standing alone;
the release run judges those.
