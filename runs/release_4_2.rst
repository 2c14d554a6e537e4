.. ============================================================================
.. release_4_2.rst   Layout trials and sign-off of release 4.2
.. ============================================================================

=================
Run release_4_2
=================

1 Release and method
====================

Release 4.2 takes release 4.1's layout back inside the outline of
3,914,000 um2 and under the power goal of 29 mW, with release 4.1's
function, pass 1 rate and reset handover. Release 4.1's release run gave
a die of 3,945,697 um2 and 29.848 mW (run ``release_4_1``).

Release 4.1's window of three words added about 13,000 um2 at synthesis
and 0.708 mW at the workload. The window was not made smaller: one of
160 bits left bursts of low-entropy escapes at 1,016 cycles a thousand
residuals (runs record "Run release_4_1"), and its shifter ends the
decoder's loop, the block's worst path (+0.043 ns in release 4.1), so a
read through a rotator in front of the decoder would lengthen that loop.
The trials below therefore took the area and the switching back
elsewhere, from registers that were clocked in every cycle while they
held:

* the configuration copy, 109 bits on the always-open core gate, loaded
  only at a start; its enable was unknown under the core reset, so
  synthesis kept its multiplexers, and without a reset it takes gates,
* the window's word buffer and word count, 96 bits, which load on the
  stream handshake,
* the lanes' stage 6 weights, west sample and held sign and rho, 408
  bits, whose enables come from the phase count and other registers
  although their data is computed late on the six-cycle loop,
* the always-open gates of the second level, which take groups of up to
  16 sinks in place of 8.

Each trial ran ``make route`` in a build folder of its own, from synthesis
or from the first stage that it changed. The core of every trial is
sized for 1,403,000 um2 of cells, 437 rows of 4,834 sites, a die of
3,912,687 um2, which holds 1,383,860 to 1,403,025 um2 of final cells at
55.5 to 56.0%. Power is the sign-off command's figure at the workload
(``--only power``), and the skew is the clock ECO's final spread of the
rising ``clk`` at the slow corner.

2 Trials
========

The trials are given below. Each row names what it changed against the
row it cites.

.. list-table::
   :header-rows: 1
   :widths: 5 37 12 10 10 10 16

   * - Trial
     - Change
     - Final cells (um2)
     - Utilization
     - Skew (ns)
     - Power (mW)
     - Result
   * - L1
     - Release 4.1 with the copy without reset and the window's buffer
       and count gated, on the new core (commits ``335a2e8``,
       ``8170296``)
     - 1,435,082
     - 56.84%
     - 0.169
     - 30.144
     - Over the outline's cells, skew and power
   * - R2a
     - L1, with gates on the register bank as well
     - --
     - --
     - --
     - --
     - Global route stopped: 6 gcell edges over at (706, 505) um
   * - R2b
     - L1, groups of 16
     - 1,416,774
     - 56.36%
     - 0.171
     - 28.714
     - Over the cells and the skew
   * - R2c
     - R2a, groups of 16
     - --
     - --
     - --
     - --
     - Global route stopped: 2 gcell edges over at (677, 477) um
   * - R3a
     - L1, the lanes' stage 6 registers gated (commit ``9123d56``)
     - 1,410,547
     - 56.20%
     - 0.186
     - --
     - Over the cells and the skew
   * - R3b
     - R3a, groups of 16 (commit ``e6bcedf``)
     - 1,402,119
     - 55.98%
     - 0.131
     - 26.39
     - Every check of the flow passes; the release's layout
   * - R3c
     - R3b, the tree built to a skew limit of 0.10 ns
     - 1,406,664
     - 56.09%
     - 0.125
     - --
     - Over the cells
   * - R4
     - R3b, with ``ID`` 0x4853_4407
     - 1,420,532
     - 56.46%
     - 0.159
     - --
     - Over the cells and the skew

In L1 the routed tree spread over 0.337 ns, the repair of the routed tree
undid its only round, which had put a second pin over a limit, and the
trim sized 340 leaf drivers up in its first round and ended at 0.169 ns:
the clock tree cells were sized up by 13,345 um2, and the tree took
8.82 mW against 8.18 mW in release 4.1. The copy took 0.004 mW against
0.554 mW in release 4.1 and the word buffer and count 0.030 mW against
0.165 mW, so the flops fell from 9.32 to 8.65 mW.

The register bank's gates of R2a and R2c would also have broken the
plan's rule that every sink of a clock sees the same number of gates,
since ``reg_clk`` has none, and both trials failed the global route in
the decoder's tables. They were dropped.

Groups of 16 (R2b) took 108 of L1's 225 always-open gates out. The tree
builder puts a root buffer and leaves of at most 7 sinks behind every
gate, so a group of 8 takes three buffers and one of 16 four. The gates
fell from 1.99 to 1.55 mW and the tree from 8.82 to 7.94 mW.

The lanes' stage 6 registers (R3a) took 9,400 um2 of enable multiplexers
out at synthesis, with 644 gates for 4,918 bits and no late enable in
synthesis's reading. R3b, with both, is the first trial inside the
outline's cells, 906 um2 under the bound, and the release's layout.

R3c shows that a tighter tree changes the cells by more than the skew it
gains. R4 gave the release its own ``ID``: the changed constant in the
register bank moved the whole layout, which ended 17,507 um2 over the
bound and over the skew. Release 4.2 therefore keeps release 4.1's
``ID``, 0x4853_4406, which its function at the ports and registers
shares. The final cells of these trials spread over 33,000 um2 for
changes that moved less than 10,000 um2 at synthesis, as in release 4.0's
and 4.1's trials.

3 Release 4.2's layout
======================

Trial R3b's flow reached the final database from synthesis in the
project's build folder on commit ``e6bcedf``, with the same ``final.def``
(MD5 c1c6087e602d0f09cc1fe2be84909bbe). Its final report read setup
+0.075 ns at the slow corner alone and hold +0.087 ns at the fast corner
alone, and ``scripts/check_backend.py`` gave the lines below.

.. code-block:: text

   backend: final utilization 56.0% against 55.5% to 56%, passes
   backend: skew func slow clk rise 0.135 ns, fall 0.165 ns, rise against 0.155 ns, passes
   backend: 5 of 5 checks pass

The standard cells split by class as ``scripts/area_table.py`` reads the
final database as below.

.. code-block:: text

   class            cells    area_um2  sized_um2  inserted by stage (cells/um2)
   flops             6585      418482        677  floorplan 6515/415053, spares 70/3429
   clock_gates        739       22794          0  floorplan 647/19957, gate_levels 92/2838
   spare_gates        630        5207          0  spares 630/5207
   ties              1163        8441          0  floorplan 2/15, place_global 1066/7737, gate_levels 92/668, eco_spef 3/22
   rebuffer          8933       68593       2823  place_detail 5470/41940, cts 3443/26497, eco 20/156
   clock_tree        3170       38309      -3141  cts 3164/38255, clock_eco 6/54
   design_rules      4904       39122      -3730  place_global 3609/28871, place_detail 216/1740, cts 218/1675, route_global 304/2371, eco 448/3587, eco_spef 109/878
   hold              1305       12489        229  place_detail 12/181, cts 438/5908, route_global 413/3173, eco 257/1876, eco_spef 154/1125, final 31/225
   remap            12445      120480       1415  place_detail 4336/43139, cts 8109/77341
   ports_scan         378        4600       -887  place_global 362/4367, scan_stitch 16/232
   reset_tree         127        1989          0  reset_tree 127/1989
   antenna             22         120          0  route_global 20/109, route_detail 2/11
   logic            69564      661494       -706  floorplan 69564/661494
   total           109965     1402119      -3320

The power at the workload splits as below, in mW, from the sign-off
command's instance list (``scripts/power_table.py``).

=====================================  ==========  ==========
Class                                  4.1         4.2
=====================================  ==========  ==========
SRAM macros                            2.13        2.13
Clock gates                            1.86        1.54
Flip-flops                             9.32        7.81
Clock tree buffers                     8.18        6.47
Other logic                            8.35        8.43
Total                                  29.85       26.39
=====================================  ==========  ==========

4 Sign-off
==========

The ``--record`` run on commit ``e473da6`` (``make signoff
SIGNOFF_ARGS=--record`` in the project's build folder) rebuilt the layout
from synthesis, with trial R3b's ``final.def``, gave ``SIGNOFF OPEN hsd
(not signed off): 29 passed; open: goals`` and wrote release 4.2's rows of
``runs/signoff.csv``. A fresh clone of commit ``9304f60``, with an empty
build folder and the locked limits beside the project, then ran ``make
signoff RELEASE=1``. It started at 23:05:05 and ended at 23:38:52 UTC,
33.8 minutes, and exited 2. Its ``final.def`` has the MD5 sum
c1c6087e602d0f09cc1fe2be84909bbe, equal to the recording run's. The
commits after ``9304f60`` change documents, run records and pictures.

.. code-block:: text

   SIGNOFF FAIL hsd (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels
   PASS  bench        16 of 16 items passed
   PASS  slack        39 of 39 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   FAIL  goals        4 of 5 items passed
           fail die_area_um2: 3.9127e+06 (at most 3.822e+06) [open: ...]
   PASS  record       18 of 18 items passed
   figures: bench_decode_cycles_per_kresidual=999 bench_lane_cycles_per_ksample=6000
            bench_escape_cycles_per_kresidual=999 synth_cells=91711 die_area_um2=3.9127e+06
            cell_area_um2=1.4021e+06 wire_length_um=6.4755e+06 power_mw=26.392
            setup_slack_ns=0.090573 hold_slack_ns=0.084432

The other 24 checks passed as well. The item that fails is the die goal
of 3,822,000 um2 that release 4.0 set, which stands in ``signoff/pending``
and fails under the release bars. The locked outline of 3,914,000 um2 and
the power goal pass. The project's checks printed the lines below (lines
for ``reg_clk`` and the shift mode, which carry no limit, are left out).

.. code-block:: text

   scan: 8 chains shift 988 bits each (892 x 2, 891 x 5, 276)
   control: 13 control outputs known for 64 cycles after reset
   control: 739 gate latches known for 64 cycles after reset
   backend: final utilization 56.0% against 55.5% to 56%, passes
   backend: skew func slow clk rise 0.135 ns, fall 0.165 ns, rise against 0.155 ns, passes
   backend: 5 of 5 checks pass
   views: 4 of 4 checks pass

The table below sets release 4.2's figures against release 4.1's (run
``release_4_1``).

===========================================  ======================  ======================
Figure                                       Release 4.1             Release 4.2
===========================================  ======================  ======================
Die                                          3,945,697 um2           3,912,687 um2
Core, rows and sites                         439 of 4,853            437 of 4,834
Final utilization                            55.82%                  55.98%
Standard-cell area                           1,413,096 um2           1,402,119 um2
Cells, synthesized / placed                  93,475 / 111,762        91,711 / 109,965
Clock gates (unit, inferred, always open)    3, 560, 250             3, 644, 92
Setup, slow corner (sign-off)                +0.040 ns               +0.091 ns
Hold, fast corner (sign-off)                 +0.078 ns               +0.084 ns
Skew of ``clk`` rising, slow / fast (flow)   0.147 / 0.151 ns        0.135 / 0.119 ns
Power at the workload (sign-off)             29.848 mW               26.392 mW
Static IR drop (sign-off)                    0.036%                  0.025%
Wirelength (sign-off)                        6,699,828 um            6,475,480 um
Escapes case rate at U_max 32 (bench)        999                     999
===========================================  ======================  ======================

5 Not run
=========

The margins of the repairing stages were not measured again on this
layout (``flow/margin_gaps.tcl``). The kit's strict antenna deck, its
extra and density DRC rules and an IR analysis with real supply sources
were not run. The power of trials R3a, R3c and R4 was not measured. The
release-to-release proof of the RTL (``make equivalence-release``) was
not run against release 4.1; the bench, the control unit bench and the
reset checks stand for the copy's change.
