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

A fresh clone of commit ``d1d4e64``, with an empty build folder and the
locked limits beside the project, ran ``make signoff RELEASE=1``. It built
the layout from synthesis to GDS and its views, ran the sign-off command
with ``--release`` and then the project's checks. It started at 20:29:53
and ended at 21:10:28 UTC, 40.6 minutes, and exited 0. The layout's
``final.def`` has the MD5 sum f1696827b21d46fb473519b722a15cb6, equal to
that of run ``o1d`` in a worktree with the same content, on which the
``--record`` run ``record30b`` wrote release 3.0's rows of
``runs/signoff.csv`` before this run. The figures below that the release
run did not print (the flow's timing of the gate enables and the core
reset, the power and gate tables and the timing table) were taken on that
equal layout. The commits after ``d1d4e64`` change only documents and run
records.

This is release 3.0's second release run. The first, on commit
``391b13b`` (run ``release_3_0`` of that commit, ``final.def`` MD5
4535536cf9e5385c740cdf00baf0e572), gave ``SIGNOFF PASS hsd: 31 passed``
but failed the project's checks on the skew of ``clk`` (0.298 ns against
0.155 ns) and the final utilization (55.45% against 55.5% to 56.0%), and
exited 2. Between the two the flow gained the clock ECO stage and the
outline was sized again (runs record "Release 3.0: clock gating work",
sections 3.1 to 3.3); the RTL, the constraints and synthesis did not
change.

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
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   N/A   levels       no macro is a hardened block with a gds a
   PASS  goals        4 of 4 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       18 of 18 items passed

The project's own checks of the same run are below (``make
signoff-checks``).

.. code-block:: text

   scan: 805 clock gates, 560 of them with the enable low in some shift cycle, 23 with it low in all
   scan: 8 chains shift 979 bits each
   control: 13 control outputs known for 64 cycles after reset
   backend: placed utilization 54.7% against 0% to 56%, passes
   backend: final utilization 55.8% against 55.5% to 56%, passes
   backend: history file 2778 cells, 48414 um2 (storage_flops 456 (28958 um2), write_muxes 973 (8125 um2), read_muxes 679 (6762 um2), shared_decode 25 (190 um2), tie_cells 0 (0 um2), unclassified 0 (0 um2), repair_buffers 645 (4378 um2)); worst read path slack at the slow corner lanes 5.898 ns, gather 5.108 ns, passes
   backend: crossing clk_reg_clk_fast_max slack 4.446 ns against 0.1 ns, passes
   backend: crossing clk_reg_clk_fast_min slack 0.126 ns against 0.1 ns, passes
   backend: crossing clk_reg_clk_slow_max slack 2.118 ns against 0.1 ns, passes
   backend: crossing clk_reg_clk_slow_min slack 0.520 ns against 0.1 ns, passes
   backend: crossing reg_clk_clk_fast_max slack 7.417 ns against 0.1 ns, passes
   backend: crossing reg_clk_clk_fast_min slack 0.157 ns against 0.1 ns, passes
   backend: crossing reg_clk_clk_slow_max slack 6.313 ns against 0.1 ns, passes
   backend: crossing reg_clk_clk_slow_min slack 0.643 ns against 0.1 ns, passes
   backend: skew func slow clk rise 0.144 ns, fall 0.261 ns, rise against 0.155 ns, passes
   backend: skew func slow reg_clk rise 0.018 ns, fall 0.019 ns, no limit
   backend: skew func fast clk rise 0.123 ns, fall 0.139 ns, no limit
   backend: skew func fast reg_clk rise 0.013 ns, fall 0.011 ns, no limit
   backend: skew shift slow clk rise 0.144 ns, fall 0.261 ns, rise against 0.155 ns, passes
   backend: skew shift slow reg_clk rise 0.018 ns, fall 0.019 ns, no limit
   backend: skew shift fast clk rise 0.123 ns, fall 0.139 ns, no limit
   backend: skew shift fast reg_clk rise 0.013 ns, fall 0.011 ns, no limit
   backend: no clock-path slew limit in the constraints, check skipped
   backend: 5 of 5 checks pass
   views: 4 of 4 checks pass

In the shift simulation 560 gates had their functional enable low in
some cycle and 23 in every cycle, and every chain shifted, because the
test enables on ``scan_en`` hold all gates open.

3 Release 3.0 against release 2.0
=================================

The table gives the figures of the layouts. Release 3.0's timing figures
are the sign-off command's (func mode) where not marked, and release
2.0's those of run ``release_2_0``; the flow's own figures are marked.
Release 2.1 kept release 2.0's layout. The middle column is release 3.0's
first release run, on commit ``391b13b``.

=======================================  ====================  ====================  ====================
Figure                                   Release 2.0           3.0, first run        Release 3.0
=======================================  ====================  ====================  ====================
Setup, slow corner                       +0.108 ns             +0.097 ns             +0.124 ns (decoder
                                                                                     window into the
                                                                                     error cause)
Setup, fast corner                       --                    +3.088 ns             +3.082 ns
Hold, fast corner                        +0.089 ns             +0.067 ns             +0.092 ns (an
                                                                                     address of the
                                                                                     accumulator SRAM)
Hold, slow corner                        --                    +0.219 ns             +0.193 ns
Crossings, hold beyond the 100 ps pin    0.116 ns fast,        0.134 ns fast,        0.126 ns fast,
skew (flow)                              0.323 ns slow         0.531 ns slow         0.520 ns slow
Core reset recovery, slow corner (flow)  +1.38 ns              +4.870 ns             +5.186 ns
Core reset removal, slow and fast        --                    +1.898 ns,            +1.811 ns,
(flow)                                                         +0.636 ns             +0.601 ns
Power at the workload, typical corner    54.52 mW              27.63 mW              28.53 mW
Flip-flops (spare flops included)        6,514                 6,522                 6,522
Clock gates                              none                  805                   805: 3 unit, 560
                                                                                     inferred, 242 always
                                                                                     open
Clock tree buffers and inverters         1,677                 3,396                 3,465, of which 8
                                                                                     added by the trim
Hold cells                               684                   980                   1,102
Repair buffers                           17,108                16,447                14,907
Core reset tree                          35 repair buffers in  151 buffers in 3      151 buffers in 3
                                         series                levels to 1,044 pins  levels to 1,044 pins
Standard-cell area                       1,402,829 um2         1,382,478 um2         1,389,689 um2
Die                                      3,913,490 um2         3,913,490 um2         3,899,865 um2
Final utilization                        55.98%                55.45%                55.84%
Wirelength                               6,236,942 um          6,349,520 um          6,381,150 um
Global route overflow                    0                     0                     0
History file                             2,891 cells,          2,919 cells,          2,778 cells,
                                         49,190 um2            49,495 um2            48,414 um2
History read slack, slow (flow)          --                    +6.012 ns lanes,      +5.898 ns lanes,
                                                               +5.130 ns gather      +5.108 ns gather
Scan chains                              883, 882 x 6, 276     883 x 2, 882 x 5,     883 x 2, 882 x 5,
                                                               276                   276
Spare cells                              63 groups, 630 cells  70 groups, 700 cells  70 groups, 700 cells
Skew of clk, rising, slow corner         0.155 ns              0.298 ns              0.144 ns
=======================================  ====================  ====================  ====================

The repair buffers are the cells that the timing repairs named
``rebuffer``, ``fanout`` and ``load_slew``, and the hold cells those named
``hold``, counted in the final netlist.

Power by class and by unit, from the sign-off command's per-instance power
at the workload (``scripts/power_table.py``), is given below. "Cells of
the layout" are the clock tree, the repair and hold cells, the spare cells
and the always-open gates, which carry no unit's name. The trim's sizes
and buffers added 0.73 mW to the clock tree against the first run.

=================================  =======  ============  ============  ============
Class                              3.0 has  2.0 (mW)      3.0 first     3.0 (mW)
                                                          run (mW)
=================================  =======  ============  ============  ============
SRAM macros                        7        3.23          2.13          2.13
Clock gates                        805      --            1.77          1.78
Flip-flops                         6522     29.77         9.11          9.11
Clock tree buffers and inverters   3465     12.82         6.50          7.23
Other logic                        265918   8.70          8.11          8.27
Total                              276717   54.52         27.63         28.53
=================================  =======  ============  ============  ============

=================================================  ============  ============  ============
Unit                                               2.0 (mW)      3.0 first     3.0 (mW)
                                                                 run (mW)
=================================================  ============  ============  ============
Entropy decoder                                    6.68          1.72          1.72
History file                                       2.02          1.36          1.37
Lane 0                                             3.74          0.95          0.95
Lane 1                                             3.74          0.94          0.93
Lane 2                                             3.71          0.95          0.95
Line, weight and carry stores                      5.61          3.12          3.13
Predictor, other                                   5.51          1.26          1.27
Register bank                                      0.69          0.69          0.68
Pass control and resets                            0.97          0.72          0.72
Cells of the layout                                21.85         15.92         16.82
=================================================  ============  ============  ============

4 Clock gates and tree
======================

The gates of the layout netlist and the clock pins behind each are given
below (``scripts/gate_table.py``). 66.0% of the flops stand behind a gate
that synthesis inferred, and 93.8% behind a gate with an enable of its own
or of their unit.

.. code-block:: text

   u_core_gate.u_cell          193 sinks
   u_decoder_gate.u_cell      1360 sinks
   u_predictor_gate.u_cell    4703 sinks
   Gates           Count    Sinks    Least   Median     Most
   unit                3     6256      193     1360     4703
   inferred          560     4304        4        8        8
   always open       242     1952        1        8       12

The gate enables' worst slack in the flow's timing of the final layout is
+1.032 ns for setup and +0.632 ns for hold at the slow corner, +3.500 ns
and +0.186 ns at the fast corner. The tree's rising skew, from the flow's
final report at both corners and in both modes, is 0.144 ns at the slow
corner, within the specification's 0.155 ns, and 0.123 ns at the fast
corner; the falling skew at the slow corner is 0.261 ns. The clock ECO
stage took the routed spread from 0.227 to 0.140 ns in three rounds, and
the timing ECOs after it moved it to 0.144 ns (runs record "Release 3.0:
clock gating work", section 3.2). The two path classes that the plan's
review named keep their slack in the flow's final report: the lanes'
ungated stage 6 registers into stage 3 +0.227 ns (release 2.0: +0.266
ns), and SRAM read data into the capture registers +0.376 ns (+0.304 ns).
The tree took 1,102 hold cells against release 2.0's 684. The final
netlist holds no latch cell, and no clock gate under
``u_predictor.u_history``, whose 456 storage flops sit behind the
predictor's gate and always-open gates of the second level (finding P2).

5 Flow against sign-off, and what stays open
============================================

The flow's timing sessions were set beside the sign-off command's paths
of the ``--record`` run on the same layout content (``make timing-table``,
section 4 of runs record "Run release_2_1" for the method). Every row now
lies within the bounds, and the target exits 0:

.. code-block:: text

   timing_table: flow - sign-off from -39.8 to +4.2 ps; hopeful bound +5 ps (under-repairs, out of the last hold repair's 0.03 ns margin), rows beyond it: 0; pessimistic bound -50 ps (spends cells only, at most the last setup repair's 0.05 ns margin again), rows beyond it: 0; readings agree; candidate rows refused for a different startpoint: 0

Nothing of the specification's targets is open after this run, and
``signoff/pending`` was removed. The four-state simulation keeps the
latches of the decoder's and the predictor's gates unknown after reset
until the first start, because the SRAM wrappers' ``read_pending`` flags,
terms of the clock requests, have no reset; the control outputs are known.
The kit's strict antenna deck was not run; the DRC ran without the extra
and density rules, the SRAMs are black boxes to DRC and LVS, and the IR
drop is taken with ideal supplies on the TopMetal1 pins.
