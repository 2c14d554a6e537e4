.. ============================================================================
.. release_4_0.rst   Whole sign-off of release 4.0, release bars
.. ============================================================================

=================
Run release_4_0
=================

1 Release and method
====================

Release 4.0 of ``hsd_top`` is release 3.0's function laid out again for a
smaller die, with ``ID`` 0x4853_4405 and the terms of the unit gates'
enables reset with the core (specification, sections 6.4, 8.1 and 9.1;
runs record "Release 4.0: area work").

A fresh clone of commit ``aadcab9``, with an empty build folder and the
locked limits beside the project, ran ``make signoff RELEASE=1``. It built
the layout from synthesis to GDS and its views, ran the sign-off command
with ``--release`` and then the project's checks. It started at 02:16:08
and ended at 03:12:46 UTC, 56.6 minutes, and exited 2. The layout's
``final.def`` has the MD5 sum 8ee2c0404ef16414d59d984abe58bf6c, equal to that of the ``--record`` run on
commit ``aadcab9`` in a worktree with the same content, which wrote
release 4.0's rows of ``runs/signoff.csv`` before this run. The figures
below that the release run did not print (the cell classes, the margin
gaps and the view comparison) were taken on that equal layout. The
commits after ``aadcab9`` change documents, run records, the pending
list, the run table and one comment in ``flow/settings.tcl``.

2 Results
=========

The sign-off command's summary line and its checks are below.

.. code-block:: text

   SIGNOFF FAIL hsd (not signed off): 28 passed; failed: drc, goals, record; not applicable: frozen, rebuilt, levels
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  drc          3 of 4 items passed
   PASS  lvs          13 of 13 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        4 of 5 items passed
   PASS  faults       3 of 3 items passed
   FAIL  record       17 of 18 items passed

The project's checks printed the lines below (as the recording run on the
same layout printed them, and as this run did; lines for ``reg_clk`` and
the shift mode, which carry no limit, are left out). The run's exit
status of 2 comes from the sign-off command's failure.

.. code-block:: text

   scan: 806 clock gates, 560 of them with the enable low in some shift cycle, 24 with it low in all
   scan: chain 0 of 883 flops passes, pattern out after 883
   scan: chain 1 of 883 flops passes, pattern out after 883
   scan: chain 2 of 883 flops passes, pattern out after 883
   scan: chain 3 of 882 flops passes, pattern out after 882
   scan: chain 4 of 882 flops passes, pattern out after 882
   scan: chain 5 of 882 flops passes, pattern out after 882
   scan: chain 6 of 882 flops passes, pattern out after 882
   scan: chain 7 of 276 flops passes, pattern out after 276
   scan: 8 chains shift 979 bits each
   control: 13 control outputs known for 64 cycles after reset
   control: 806 gate latches known for 64 cycles after reset
   backend: placed utilization 54.1% against 0% to 56%, passes
   backend: final utilization 56.0% against 55.5% to 56%, passes
   backend: history file 2787 cells, 48426 um2 (storage_flops 456 (28958 um2), write_muxes 1004 (8270 um2), read_
   backend: skew func slow clk rise 0.137 ns, fall 0.178 ns, rise against 0.155 ns, passes
   backend: 5 of 5 checks pass
   views: files hsd_top.gds, hsd_top.lef, hsd_top.v, hsd_top.slow.lib, hsd_top.fast.lib, hsd_top.slow.spef, hsd_t
   views: 4 of 4 checks pass

The record check failed on one figure: ``runs/signoff.csv`` of commit
``aadcab9`` still held trial k1's rows, since the recording run on
``aadcab9`` and this run went side by side, and the lanes' half-select
reset adds 24 excepted endpoints (2,384 against 2,360). The recording
run's rows were committed after this run. The release bars also fail on
the die goal, which is open, and on the DRC's
two markers of rule M2.b at (704.8, 1516.1) um, at the accumulator SRAM's
south edge, which the router's own check did not report. The markers were
found in the recording run; the layout was not repaired in this release,
and both stand in ``signoff/pending``.

3 Release 4.0 against release 3.0
=================================

Release 3.0's figures are those of run ``release_3_0``. The table gives
the main figures of the two releases.

===========================================  ======================  ======================
Figure                                       Release 3.0             Release 4.0
===========================================  ======================  ======================
Die                                          3,899,865 um2           3,881,414 um2
Core, rows and sites                         436 of 4,829            435 of 4,817
Final utilization                            55.84%                  55.97%
Standard-cell area                           1,389,689 um2           1,384,485 um2
Setup, slow corner (sign-off)                +0.124 ns               +0.075 ns
Hold, fast corner (sign-off)                 +0.092 ns               +0.082 ns
Crossings' hold, fast / slow (flow)          0.126 / 0.520 ns        0.139 / 0.600 ns
Skew of ``clk`` rising, slow / fast (flow)   0.144 / 0.123 ns        0.137 / 0.162 ns
Power at the workload (sign-off)             28.53 mW                28.72 mW
Static IR drop (sign-off)                    0.030%                  0.041%
Wirelength (sign-off)                        6,381,148 um            6,346,947 um
Global-route overflow                        0                       0
History file                                 2,778 cells, 48,414     2,787 cells, 48,426
                                             um2                     um2
History read slack, lanes / gather           +5.898 / +5.108 ns      +5.879 / +4.676 ns
Scan chains                                  883 x 2, 882 x 5, 276   883 x 3, 882 x 4, 276
Spare cells, largest distance                700, 183.2 um           700, 176.2 um
===========================================  ======================  ======================

The power splits as given below, in mW.

===========================================  ==========  ==========
Class                                        3.0         4.0
===========================================  ==========  ==========
Clock tree                                   9.047       9.236
Sequential                                   9.111       9.107
Combinational                                8.237       8.248
SRAMs                                        2.133       2.132
Leakage (in the classes above)               0.020       0.020
Total                                        28.528      28.724
===========================================  ==========  ==========

The standard cells split by class as ``scripts/area_table.py`` reads them
(runs record "Release 4.0: area work", section 1), in um2.

==============  ==================  ==================
Class           3.0 (cells / um2)   4.0 (cells / um2)
==============  ==================  ==================
Flops           6,522 / 414,393     6,523 / 414,550   
Clock gates     805 / 24,830        806 / 24,861      
Spare gates     630 / 5,207         630 / 5,207       
Ties            1,676 / 12,164      1,282 / 9,304     
Rebuffer        13,327 / 98,709     8,857 / 67,490    
Clock tree      3,476 / 36,136      2,905 / 34,904    
Design rules    1,608 / 12,848      4,964 / 39,645    
Hold            1,102 / 9,691       1,223 / 11,915    
Rebuilt logic   16,010 / 150,220    11,220 / 109,998  
Ports, scan     379 / 3,863         378 / 4,516       
Reset tree      151 / 2,373         153 / 2,402       
Antenna         13 / 71             25 / 136          
Logic           65,461 / 619,186    69,422 / 659,556  
Total           111,160 / 1,389,689  108,388 / 1,384,485
==============  ==================  ==================

The ties fell by 2,860 um2, since the SRAM pins share them, and the clock
tree by 1,232 um2. The rebuffer cells, the design rule buffers, the
rebuilt and the synthesized logic sum to 876,689 um2 against 880,963 um2:
the buffers that global placement no longer keeps came back as design
rule buffers and as synthesized logic that the repairs no longer
rebuild.

4 Margins and their gaps
========================

``flow/margin_gaps.tcl`` timed each final layout at one corner alone with
each repairing stage's wire reading, and compares it with the corner's own
extraction over the 200 worst endpoints. The gaps are the mean (and the
largest) of the reading's slack less the extraction's, in ns; above 0 the
reading is the more hopeful.

====================  ==========  ========================  ========================  ===================
Reading and check     Margin      Gap on release 3.0        Gap on release 4.0        Stage
====================  ==========  ========================  ========================  ===================
Placement, setup      -0.10       -0.146 (+0.276)           +0.099 (+0.291)           detailed placement,
                                                                                      clock tree
Placement, hold       0.10        +0.029 (+0.156)           +0.025 (+0.385)           clock tree
Placement, hold into  0.10        +0.059 (+0.231)           +0.043 (+0.157)           clock tree
SRAMs
Global route, setup   0.20        +0.202 (+0.502)           +0.203 (+0.403)           global route
Global route, hold    0.10        +0.010 (+0.071)           +0.007 (+0.426)           global route
Global route, hold    0.10        +0.023 (+0.092)           +0.026 (+0.144)           global route
into SRAMs
Nominal, setup        0.40        +0.289 (+0.394)           +0.304 (+0.415)           timing ECO
Nominal, hold         0.03        +0.008 (+0.040)           +0.008 (+0.029)           timing ECO
====================  ==========  ========================  ========================  ===================

The margins were set from the means on release 3.0's layout. On release
4.0's own layout three lie under their gap: the placement estimate reads
the worst endpoints 0.099 ns better than the extraction, not 0.146 ns
worse, so the margin of -0.10 ns of detailed placement and the tree stage
is 0.199 ns under it; the global-route estimate's mean gap is 0.003 ns
over its margin of 0.20 ns; and the largest nominal gap, 0.415 ns, is
0.015 ns over the timing ECO's 0.40 ns, whose mean gap (0.304 ns) it
covers. The hold margins cover their mean gaps on both layouts. Setup and
hold closed at sign-off all the same, since each later stage repairs on a
reading nearer to sign-off: the ECO on the corners' own extraction and
the fast-corner hold repair, whose gap to sign-off was not measured on
release 4.0 (section 5).

5 What was not run, and what stays open
========================================

The die goal, the DRC markers and the proof of the RTL against release
3.0's stay open (README). The kit's strict antenna deck and the DRC's
extra and density rules were not run. The timing table of the flow
against sign-off (``make timing-table``) was not run on release 4.0.
