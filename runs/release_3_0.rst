.. ============================================================================
.. release_3_0.rst   Whole sign-off of release 3.0, release bars
.. ============================================================================

=================
Run release_3_0
=================

1 Release and method
====================

Release 3.0 of ``hsd_top`` gates the core clock in two levels, with ECO 2
in the source, ``ID`` 0x4853_4404 and the core reset on a buffer tree
(specification, sections 6.2 and 6.4; runs record "Release 3.0: clock
gating work"). Its RTL was frozen at commit ``628f898``, the last commit
to change ``rtl/``, on which the locked bench, the gate proofs and the
equivalence of its RTL with release 2.1's passed.

A fresh clone of commit ``391b13b``, with an empty build folder and the
locked limits beside the project, ran ``make signoff RELEASE=1``. It built
the layout from synthesis to GDS and its views, ran the sign-off command
with ``--release`` and then the project's checks. It started at 17:39:38
and ended at 18:29:00 UTC, 49.4 minutes, and exited 2, because the
project's back-end checks failed on two figures (section 2). The layout's
``final.def`` has the MD5 sum 4535536cf9e5385c740cdf00baf0e572, equal to
that of run ``l2`` in the working tree and of the ``--record`` run
``record30``, which wrote release 3.0's rows of ``runs/signoff.csv``
before this run. The commits after ``391b13b`` change only documents and
run records.

2 Results
=========

The sign-off command's summary line and its checks are below.

.. code-block:: text

   SIGNOFF PASS hsd: 31 passed; not applicable: frozen, rebuilt, levels
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       18 of 18 items passed

The project's own checks of the same run are below (``make
signoff-checks``).

.. code-block:: text

   scan: 805 clock gates, 560 of them with the enable low in some shift cycle, 24 with it low in all
   scan: 8 chains shift 979 bits each (883, 883, 882 x 5, 276 flops)
   control: 13 control outputs known for 64 cycles after reset
   backend: placed utilization 54.2% against 0% to 56%, passes
   backend: final utilization 55.5% against 55.5% to 56%, FAILS
   backend: history file 2919 cells, 49495 um2; worst read path slack at the slow corner lanes 6.012 ns, gather 5.130 ns, passes
   backend: crossing clk_reg_clk_fast_min slack 0.134 ns against 0.1 ns, passes
   backend: crossing reg_clk_clk_fast_min slack 0.180 ns against 0.1 ns, passes
   backend: skew func slow clk rise 0.298 ns, fall 0.299 ns, rise against 0.155 ns, FAILS
   backend: skew shift slow clk rise 0.298 ns, fall 0.299 ns, rise against 0.155 ns, FAILS
   backend: 3 of 5 checks pass
   views: 4 of 4 checks pass

The final utilization prints as 55.5% and is 55.45%, under the floor.
In the shift simulation 560 gates had their functional enable low in
some cycle and 24 in every cycle, and every chain shifted, because the
test enables on ``scan_en`` hold all gates open. The same simulation on
the release's netlist with the test enable of ``clockgate$_451`` tied low
(its enable is low in all 979 shift cycles), run in the working tree after
the release run, failed chain 4 and named that gate, as it must.

3 Release 3.0 against release 2.0
=================================

The table gives the figures of the two layouts. Release 3.0's timing
figures are the sign-off command's (run ``release_3_0``, func mode), and
release 2.0's those of run ``release_2_0``; the flow's own figures are
marked. Release 2.1 kept release 2.0's layout.

=======================================  ==========================  ==========================
Figure                                   Release 2.0                 Release 3.0
=======================================  ==========================  ==========================
Setup, slow corner                       +0.108 ns                   +0.097 ns (decoder loop)
Setup, fast corner                       --                          +3.088 ns
Hold, fast corner                        +0.089 ns                   +0.067 ns (line SRAM 1's
                                                                     address)
Hold, slow corner                        --                          +0.219 ns
Crossings, hold beyond the 100 ps pin    0.116 ns fast, 0.323 ns     0.134 ns fast, 0.531 ns
skew (flow)                              slow                        slow
Core reset recovery, slow corner         +1.38 ns                    +4.870 ns
Core reset removal, slow and fast        --                          +1.898 ns, +0.636 ns
Power at the workload, typical corner    54.52 mW                    27.63 mW
Flip-flops (spare flops included)        6,514                       6,522
Clock gates                              none                        805: 3 unit, 560 inferred,
                                                                     242 always open
Clock tree buffers and inverters         1,677                       3,396
Hold cells                               684                         980
Repair buffers                           17,108                      16,447
Core reset tree                          35 repair buffers in        151 buffers in 3 levels
                                         series                      to 1,044 pins
Standard-cell area                       1,402,829 um2               1,382,478 um2
Die                                      3,913,490 um2               3,913,490 um2
Final utilization                        55.98%                      55.45%
Wirelength                               6,236,942 um                6,349,520 um
Global route overflow                    0                           0
History file                             2,891 cells, 49,190 um2     2,919 cells, 49,495 um2
History read slack, slow (flow)          --                          +6.012 ns lanes, +5.130 ns
                                                                     gather
Scan chains                              883, 882 x 6, 276           883 x 2, 882 x 5, 276
Spare cells                              63 groups, 630 cells        70 groups, 700 cells
Skew of clk, rising, slow corner         0.155 ns                    0.298 ns
=======================================  ==========================  ==========================

Power by class and by unit, from the sign-off command's per-instance power
at the workload (``scripts/power_table.py``), is given below. "Cells of
the layout" are the clock tree, the repair and hold cells, the spare cells
and the always-open gates, which carry no unit's name.

=================================  =======  ============  ============
Class                              3.0 has  2.0 (mW)      3.0 (mW)
=================================  =======  ============  ============
SRAM macros                        7        3.23          2.13
Clock gates                        805      --            1.77
Flip-flops                         6522     29.77         9.11
Clock tree buffers and inverters   3396     12.82         6.50
Other logic                        268288   8.70          8.11
Total                              279018   54.52         27.63
=================================  =======  ============  ============

=================================================  ============  ============
Unit                                               2.0 (mW)      3.0 (mW)
=================================================  ============  ============
Entropy decoder                                    6.68          1.72
History file                                       2.02          1.36
Lane 0                                             3.74          0.95
Lane 1                                             3.74          0.94
Lane 2                                             3.71          0.95
Line, weight and carry stores                      5.61          3.12
Predictor, other                                   5.51          1.26
Register bank                                      0.69          0.69
Pass control and resets                            0.97          0.72
Cells of the layout                                21.85         15.92
=================================================  ============  ============

4 Clock gates and tree
======================

The gates of the layout netlist and the clock pins behind each are given
below (``scripts/gate_table.py``). 66.0% of the flops stand behind a gate
that synthesis inferred, and 93.8% behind a gate with an enable of its own
or of their unit.

.. code-block:: text

   u_core_gate.u_cell          193 sinks
   u_decoder_gate.u_cell      1361 sinks
   u_predictor_gate.u_cell    4702 sinks
   Gates           Count    Sinks    Least   Median     Most
   unit                3     6256      193     1361     4702
   inferred          560     4304        4        8        8
   always open       242     1952        1        8       11

The gate enables' worst slack in the sign-off command's reports (func
mode) is +0.946 ns for setup and +0.704 ns for hold at the slow corner,
+3.533 ns and +0.194 ns at the fast corner. The tree's skew, rising, from
the flow's final report at both corners and in both modes, is 0.298 ns at
the slow corner and 0.141 ns at the fast corner; the specification's
0.155 ns is missed (section 5). The two path classes that the plan's
review named keep their slack in the flow's final report: the lanes'
ungated stage 6 registers into stage 3 +0.257 ns (release 2.0: +0.266 ns),
and SRAM read data into the capture registers +0.362 ns (+0.304 ns). The
gated tree took 980 hold cells against release 2.0's 684. The final
netlist holds no latch cell, and no clock gate under
``u_predictor.u_history``, whose 456 storage flops sit behind the
predictor's gate and always-open gates of the second level (finding P2).

5 Flow against sign-off, and what stays open
============================================

The flow's timing sessions were set beside the sign-off command's paths
of the ``--record`` run on the same layout (``make timing-table``, section
4 of runs record "Run release_2_1" for the method). The output budgets are
now read as sign-off reads them (finding I1). The table's last line is
below; one row is over the hopeful bound, the hold of an SRAM address
input, whose flow reading is 5.3 ps above sign-off's because of the
flow's extraction, so ``make timing-table`` exits 1.

.. code-block:: text

   timing_table: flow - sign-off from -30.4 to +5.3 ps; hopeful bound +5 ps (under-repairs, out of the last hold repair's 0.03 ns margin), rows beyond it: 1; pessimistic bound -50 ps (spends cells only, at most the last setup repair's 0.05 ns margin again), rows beyond it: 0; readings DIFFER; candidate rows refused for a different startpoint: 0
   10    +0.1038        +0.0985                  +5.3  hopeful  u_predictor.u_carry_store.u_high.u_macro/B_ADDR[4]

Open after this run, and listed in ``signoff/pending``: the skew of
``clk`` (0.298 ns against 0.155 ns), the final utilization (55.45% against
55.5% to 56.0%) and the die, which is release 2.0's (runs record "Release
3.0: clock gating work", section 3). The four-state simulation keeps the
latches of the decoder's and the predictor's gates unknown after reset
until the first start, because the SRAM wrappers' ``read_pending`` flags,
terms of the clock requests, have no reset; the control outputs are known.
The kit's strict antenna deck was not run; the DRC ran without the extra
and density rules, the SRAMs are black boxes to DRC and LVS, and the IR
drop is taken with ideal supplies on the TopMetal1 pins.
