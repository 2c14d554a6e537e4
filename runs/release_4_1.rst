.. ============================================================================
.. release_4_1.rst   Layouts and sign-off of release 4.1
.. ============================================================================

=================
Run release_4_1
=================

1 Release and method
====================

Release 4.1 of ``hsd_top`` mends two faults of release 4.0's RTL and is
laid out again from synthesis, with ``ID`` 0x4853_4406 (design review,
section 8, K1 to K10).

* Pass 1 lost single cycles at U_max 32, because a step waited for the
  selected code's longest step in a 128-bit window refilled at 64 bits or
  fewer. A step now also fires on bounds read from the escape decoders'
  zero counts, and the window holds 192 bits and takes a word whenever 64
  bits are free (specification, sections 3.1 and 4.4).
* The core reset's assertion could reach the status crossing untimed. The
  pass results take no reset, the units' done is sampled twice before the
  pass end is taken, and the register bank's held write flags and pass
  flag are cleared by the register reset's level (specification, section
  6.2).

The layouts below were made with ``make route`` in the project's build
folder, each from the commit named. The sign-off figures are those of the
``--record`` run and of the release run, both given in section 3.

2 Layouts
=========

The first layouts kept release 4.0's outline. Each row gives what the
layout changed against the row before it and what it showed; the slack,
hold, skew and utilization figures are those of the flow's final report
and of ``scripts/check_backend.py``.

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 45

   * - Run
     - Commit
     - Change
     - Result
   * - r1
     - ``cecc7c7``
     - Window bounds read as 42 OR trees of the window head
     - Global route stopped: one gcell edge one track over at (244.9, 570.1) um; first routes 7,508 tracks over, against 5,757 on release 4.0
   * - r2
     - ``0496447``
     - The bounds read from the escape decoders' zero counts
     - Routed: setup +0.077 ns, hold +0.086 ns, 55.7%; skew of ``clk`` 0.170 ns rising and 0.212 ns falling, over 0.155 ns. The tree builder had used inverters (3,182 of 3,501 cells)
   * - r3
     - ``0496447``
     - Tree of buffers only (``-no_inverters``, committed in ``c849353``)
     - The clock ECO's trim ended at 0.159 ns; stopped for the window of three words
   * - r4
     - ``c849353``
     - Window of three words (``2c8a728``)
     - Setup +0.103 ns, 1,404,006 um2 of cells at 56.5%, skew 0.192 ns; level gates of SRAM capture registers up to 290 um from their sinks
   * - r5
     - ``de42482``
     - Level gates moved to their sinks before the tree; core sized for 1,410,000 um2 (4,842 sites, 438 rows)
     - Skew 0.153 ns; setup +0.117 ns, hold +0.095 ns; 1,414,637 um2 of cells at 56.1%
   * - r6
     - ``de42482``
     - Core sized for 1,420,000 um2, and for 1,425,000 um2 in a second build
     - Global route stopped on both: one edge one track over at (446.5, 562.9) um, 1.3% of the die above what detailed routing can fill
   * - r7
     - ``5a66226``
     - Placement aims at 68% of the routing capacity; core for 1,420,000 um2 (4,853 sites, 439 rows)
     - Every check of the flow passes: setup +0.043 ns, hold +0.083 ns, skew 0.147 ns, 55.8%

The window of three words costs about 13,000 um2 at synthesis (the bit
window alone, synthesized apart: 39,311 um2 for two words, 45,819 um2 for
160 bits and 52,189 um2 for three words). A window of 160 bits refilled
at 96 bits or fewer was tried on the unit bench first and left bursts of
low-entropy escapes at U_max 32 at 1,016.1 cycles a thousand residuals,
since their steps reach 70 bits. The layouts' final cells vary by about
10,000 um2 from one small change to the next, as in release 4.0's
trials, so the core is sized for 1,420,000 um2, and the die goal of
3,822,000 um2 stays open.

The skew of r4 came from the gates of the second level, which the flow
places at their sinks' centre after global placement and which nothing
pulls along as the placement settles. The clock tree stage now moves each
gate and its tie to the centre of the sinks that it has at that point.
On r5 the gates moved by 68.5 um at most, and the routed tree's spread
fell from 0.394 to 0.269 ns before the clock ECO.

3 Sign-off
==========

The ``--record`` run on commit ``5a66226`` gave ``SIGNOFF FAIL hsd (not
signed off): 28 passed; failed: drc, goals`` and wrote release 4.1's rows
of ``runs/signoff.csv``. The DRC found no marker, and failed only because
release 4.0's pending row of two markers had nothing left under it; that
row and the one of the proof against release 3.0's RTL, which belongs to
release 4.0, were taken off. A fresh clone of commit ``720a0d6``, with an
empty build folder and the locked limits beside the project, then ran
``make signoff RELEASE=1``. It started at 19:39:59 and ended at 20:15:24
UTC, 35.4 minutes, and exited 2. Its ``final.def`` has the MD5 sum
b00fbf058add419c6193e93c4e411d63, equal to the recording run's and to
layout r7's. The commits after ``720a0d6`` change documents, run records
and pictures.

.. code-block:: text

   SIGNOFF FAIL hsd (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   FAIL  goals        2 of 5 items passed
           fail die_area_um2: 3.9457e+06 (at most 3.914e+06)
           fail die_area_um2: 3.9457e+06 (at most 3.822e+06)
           fail power_mw: 29.848 (at most 29)
   PASS  record       18 of 18 items passed
   figures: bench_decode_cycles_per_kresidual=999 bench_lane_cycles_per_ksample=6000
            bench_escape_cycles_per_kresidual=999 synth_cells=93475 die_area_um2=3.9457e+06
            cell_area_um2=1.4131e+06 wire_length_um=6.6998e+06 power_mw=29.848
            setup_slack_ns=0.039745 hold_slack_ns=0.078215

The other 23 checks passed as well. The project's checks printed the lines
below (lines for ``reg_clk`` and the shift mode, which carry no limit, are
left out).

.. code-block:: text

   scan: 8 chains shift 988 bits each (892 x 4, 891 x 3, 276)
   control: 13 control outputs known for 64 cycles after reset
   control: 813 gate latches known for 64 cycles after reset
   backend: final utilization 55.8% against 55.5% to 56%, passes
   backend: skew func slow clk rise 0.147 ns, fall 0.201 ns, rise against 0.155 ns, passes
   backend: 5 of 5 checks pass
   views: 4 of 4 checks pass

The die misses the outline of 3,914,000 um2 that the limits fixed at RTL
freeze and the goal of 3,822,000 um2, and the power the goal of 29 mW.
Both stand in ``signoff/pending``. The window of three words takes 0.708
mW in the sign-off's list of instances. The standard cells split by class
as ``scripts/area_table.py`` reads the final database as below.

.. code-block:: text

   class            cells    area_um2  sized_um2  inserted by stage (cells/um2)
   flops             6587      418497        519  floorplan 6517/415068, spares 70/3429
   clock_gates        813       25077          0  floorplan 563/17366, gate_levels 250/7711
   spare_gates        630        5207          0  spares 630/5207
   ties              1306        9478          0  floorplan 2/15, place_global 1051/7628, gate_levels 250/1814, eco_spef 3/22
   rebuffer          8437       63876       1112  place_detail 5355/40427, cts 3064/23261, eco 18/189
   clock_tree        3415       38990        913  cts 3408/38875, clock_eco 7/114
   design_rules      5348       42680      -4128  place_global 3909/30881, place_detail 204/1626, cts 212/1856, route_global 348/2792, eco 538/4425, eco_spef 137/1100
   hold              1293       12137        250  place_detail 22/332, cts 453/5626, route_global 383/2970, eco 299/2190, eco_spef 131/982, final 5/36
   remap            13485      128385        695  place_detail 2546/25231, cts 10939/103154
   ports_scan         377        4188      -1272  place_global 361/3955, scan_stitch 16/232
   reset_tree         143        2239          0  reset_tree 143/2239
   antenna             21         114          0  route_global 13/71, route_detail 8/44
   logic            69907      662229      -1386  floorplan 69907/662229
   total           111762     1413096      -3297
   synthesis cells taken out: 16486, 157982 um2
   flops: 6517 scan, 70 plain

4 Release 4.1 against release 4.0
=================================

Release 4.0's figures are those of run ``release_4_0``.

===========================================  ======================  ======================
Figure                                       Release 4.0             Release 4.1
===========================================  ======================  ======================
Die                                          3,881,414 um2           3,945,697 um2
Core, rows and sites                         435 of 4,817            439 of 4,853
Final utilization                            55.97%                  55.8%
Standard-cell area                           1,384,485 um2           1,413,096 um2
Cells, synthesized / placed                  90,864 / 108,388        93,475 / 111,762
Setup, slow corner (sign-off)                +0.075 ns               +0.040 ns
Hold, fast corner (sign-off)                 +0.082 ns               +0.078 ns
Skew of ``clk`` rising, slow / fast (flow)   0.137 / 0.162 ns        0.147 / 0.151 ns
Power at the workload (sign-off)             28.72 mW                29.848 mW
Static IR drop (sign-off)                    0.041%                  0.036%
Wirelength (sign-off)                        6,346,947 um            6,699,828 um
Escapes case rate at U_max 32 (bench)        1,036 (on 4.0's RTL)    999
===========================================  ======================  ======================

5 Rates on the unit bench
=========================

The decoder's unit bench (``tests/unit/entropy/run.sh``) ran segments of
512 x 16 x 2 with gamma0 1 and gamma* 11, made by the model from
residuals of the kinds below, and the burst and edge segments of the
release's review (512 x 4 x 1 and 512 x 4 x 2, gamma0 8, gamma* 11).
The figures are cycles a thousand residuals from the first to the last
beat, as the unit bench counts them (one cycle more than the bench's
figure).

==========================================================  =======  ==========  ==========  =========
Segment                                                     U_max    4.0's RTL   Bounds      4.1's RTL
==========================================================  =======  ==========  ==========  =========
Uniform over 0 to 65,535                                    32       1,012.2     1,000.0     1,000.0
0 to 2, 5% of 1,000 to 65,535                               32       1,015.4     1,000.6     1,000.0
0 to 2, 3% of 45 to 120 (low-entropy escapes)               32       1,010.4     1,001.3     1,000.0
0 to 2, 5% of 45 to 120                                     32       1,006.8     1,000.4     1,000.0
Escapes case of the bench                                   32       --          1,016.5     1,000.0
200 residuals of 60 in a flat line                          32       --          1,044.4     1,000.0
Edges of 30 to 120 on odd lines                             32       --          1,023.4     1,000.2
==========================================================  =======  ==========  ==========  =========

"Bounds" is the RTL of commit ``0496447``, with the bounds of section 4.4
and the window of two words. The same segments at U_max 8 and 16 read
1,000.0 to 1,001.8 on every RTL but the review's bursts, which read
1,007.8 to 1,025.9 with the bounds alone and 1,000.0 on release 4.1's.

6 Not run
=========

The margins of the repairing stages were not measured again on this
layout (``flow/margin_gaps.tcl``). The kit's strict antenna deck, its
extra and density DRC rules and an IR analysis with real supply sources
were not run. No attempt at the die outline or the power was made in this
release.
