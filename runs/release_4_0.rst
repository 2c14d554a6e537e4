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

A fresh clone of commit ``RELCOMMIT``, with an empty build folder and the
locked limits beside the project, ran ``make signoff RELEASE=1``. It built
the layout from synthesis to GDS and its views, ran the sign-off command
with ``--release`` and then the project's checks. It started at RELSTART
and ended at RELEND UTC, RELMIN minutes, and exited RELEXIT. The layout's
``final.def`` has the MD5 sum RELMD5, RELMATCH the ``--record`` run on
commit ``RECCOMMIT`` in a worktree with the same content, which wrote
release 4.0's rows of ``runs/signoff.csv`` before this run. The figures
below that the release run did not print (the cell classes, the margin
gaps and the view comparison) were taken on that equal layout. The
commits after ``RELCOMMIT`` change only documents and run records.

2 Results
=========

The sign-off command's summary line and its checks are below.

.. code-block:: text

SIGNOFFLINES

The project's checks printed the lines below.

.. code-block:: text

CHECKLINES

The release bars fail on the die goal, which is open (section 3), and
the project's checks on the skew of ``clk``. Every other check passes.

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
Setup, slow corner (sign-off)                +0.124 ns               SETUP ns
Hold, fast corner (sign-off)                 +0.092 ns               HOLD ns
Crossings' hold, fast / slow (flow)          0.126 / 0.520 ns        0.139 / 0.600 ns
Skew of ``clk`` rising, slow / fast (flow)   0.144 / 0.123 ns        0.137 / 0.162 ns
Power at the workload (sign-off)             28.53 mW                PWR mW
Static IR drop (sign-off)                    0.030%                  IRDROP
Wirelength (sign-off)                        6,381,150 um            WIRE um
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
POWERROWS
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

The die goal, the skew of ``clk`` and the proof of the RTL against release
3.0's stay open (README). The kit's strict antenna deck and the DRC's
extra and density rules were not run. The timing table of the flow
against sign-off (``make timing-table``) was not run on release 4.0.
