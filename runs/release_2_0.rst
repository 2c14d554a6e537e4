.. ============================================================================
.. release_2_0.rst   Whole sign-off run of release 2.0, with the release bars
.. ============================================================================

=================
Run release_2_0
=================

1 Release and method
====================

Release 2.0 of ``hsd_top`` is commit ``a2a9635``: the RTL of release 1.1
with ECO 1 folded into the source and ``ID`` at 0x4853_4402, laid out
again from synthesis in the same slot. A fresh clone of that commit, with
an empty build folder and the locked limits beside the project, ran
``make signoff RELEASE=1``: the whole flow from synthesis to GDS, the
hand-off views and the final report, the sign-off command with
``--release`` and the project's own checks. It started at 06:03 and
ended at 06:49 UTC, 45.3 minutes, and exited 0.

The clone's ``final.def`` has the MD5 sum ``f2d8aaec44d0c703f9ebd62a3bd02255``, the same as that of
the layout on which ``runs/signoff.csv`` was written by a run of the
sign-off command with ``--record`` in the working tree of the commit
before, so the record and the release judge one layout. The commits
after ``a2a9635`` change only documents, run records, the pictures and
the picture script of ``make layout-pictures``; nothing that ``make
signoff`` builds from has changed.

RTL freeze for release 2.0 is declared at commit ``50d9503``; the RTL has
not changed since. ``make equivalence-release`` proved that RTL equal to
release 1.1's patched RTL with release 1.1's ``BLOCK_ID`` set to 2.0's
value, and failed at the ``ID`` read without that edit
(``tools/logs/equivalence_release.txt``).

2 Results
=========

The lines below are from the sign-off command's report.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       19 of 19 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed
   figures: bench_decode_cycles_per_kresidual=1000 bench_lane_cycles_per_ksample=6000 bench_escape_cycles_per_kresidual=997 synth_cells=99003 die_area_um2=3.9135e+06 core_area_um2=3.8336e+06 cell_area_um2=1.4028e+06 wire_length_um=6.2433e+06 power_mw=54.521 period_ns=8.51 setup_slack_ns=0.10837 hold_slack_ns=0.089329 timed_endpoints=28785 exceptions=8 excepted_endpoints=2342 max_delays_ns=48.51
   SIGNOFF PASS hsd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks of ``make signoff`` on the layout:

.. code-block:: text

   scan: 8 chains shift 979 bits each
   control: 13 control outputs known for 64 cycles after reset
   backend: placed utilization 55.5% against 0% to 56%, passes
   backend: final utilization 56.0% against 54% to 56%, passes
   backend: history file 2891 cells, 49190 um2 (storage_flops 456 (28958 um2), write_muxes 980 (8217 um2), read_muxes 711 (6993 um2), shared_decode 21 (158 um2), tie_cells 0 (0 um2), unclassified 0 (0 um2), repair_buffers 723 (4864 um2)); worst read path slack at the slow corner lanes 5.764 ns, gather 4.950 ns, passes
   backend: crossing clk_reg_clk_fast_max slack 4.830 ns against 0.1 ns, passes
   backend: crossing clk_reg_clk_fast_min slack 0.116 ns against 0.1 ns, passes
   backend: crossing clk_reg_clk_slow_max slack 3.349 ns against 0.1 ns, passes
   backend: crossing clk_reg_clk_slow_min slack 0.323 ns against 0.1 ns, passes
   backend: crossing reg_clk_clk_fast_max slack 7.219 ns against 0.1 ns, passes
   backend: crossing reg_clk_clk_fast_min slack 0.205 ns against 0.1 ns, passes
   backend: crossing reg_clk_clk_slow_max slack 5.497 ns against 0.1 ns, passes
   backend: crossing reg_clk_clk_slow_min slack 0.967 ns against 0.1 ns, passes
   backend: no clock-path slew limit in the constraints, check skipped
   backend: 4 of 4 checks pass
   views: 4 of 4 checks pass

3 Release 2.0 against releases 1.1 and 1.0
==========================================

The figures of the three releases are listed below. Those of release 2.0
come from this run; those of releases 1.1 and 1.0 from run
``release_1_1``, which rebuilt both (release 1.1 has no placement or
global-route figures of its own, since its route was incremental). Setup
and hold are the sign-off command's worst slack of the func mode at each
corner; the lane stages and the history file are read by the flow's final
report at the slow corner; the buffers are counted by instance name in
each final netlist.

=================================  ==================  ==================  ==================
Figure                             Release 2.0         Release 1.1         Release 1.0
=================================  ==================  ==================  ==================
Setup, slow corner (ns)            +0.1084             +0.1980             +0.1968
Setup, typical corner (ns)         +2.2544             +2.2647             +2.2660
Setup, fast corner (ns)            +3.1854             +3.1827             +3.1836
Hold, slow corner (ns)             +0.2909             +0.2335             +0.2318
Hold, typical corner (ns)          +0.1715             +0.1208             +0.1198
Hold, fast corner (ns)             +0.0893             +0.0521             +0.0515
Power, workload (mW)               54.52               52.75               52.15
Static IR drop                     0.035%              0.029%              0.029%
Utilization                        55.98%              55.9%               55.6%
Logic cells                        96,239              96,704              95,524
Cell area (um2)                    1,402,829           1,400,296           1,388,450
Repair buffers                     19,048              17,740              17,708
Hold cells                         684                 934                 909
Tie cells                          1,433               1,430               1,430
Wire length, sign-off (m)          6.24                5.78                5.70
Global-route overflow (edges)      0                   -- (incremental)    139
History file                       2,891 cells,        2,867 cells,        2,867 cells,
                                   49,190 um2          49,060 um2          49,060 um2
History read slack, lanes (ns)     +5.764              +5.608              +5.608
History read slack, gather (ns)    +4.950              +5.385              +5.385
Lane stage 1 (ns)                  +0.567              +0.612              +0.612
Lane stage 2 (ns)                  +1.005              +0.824              +0.824
Lane stage 3 (ns)                  +0.266              +0.313              +0.321
Lane stage 4 (ns)                  +0.313              +0.419              +0.419
Lane stage 5 (ns)                  +0.363              +0.512              +0.512
Lane stage 6 (ns)                  +0.713              +0.624              +0.624
Decoder loop (ns)                  +0.070              +0.148              +0.147
Chains, clk                        883, 882 x 6        942, 873 x 5, 867   873 x 6, 867
Chain, reg_clk                     276                 276                 242
Spare cells                        63 groups, 630      none                none
                                   cells, 7,773 um2,
                                   farthest cell
                                   191.0 um
=================================  ==================  ==================  ==================


Every figure of release 2.0 is as good as release 1.1's or within what
the new layout explains, except these:

* Setup at the slow corner, +0.108 ns against +0.198 ns, and the decoder
  loop, +0.070 ns against +0.148 ns in the flow's reading. The placement
  aims at 75% of the routing capacity, which spreads the decoder's
  low-entropy tables over a larger area to clear the global route, and the
  loop's wires grow with them (runs record "Release 2.0 placement
  trials", trials k to m). The ECO on nominal wires now aims at 0.40 ns
  instead of 0.45 ns, for area.
* Lane stages 3 to 5, 0.05 to 0.15 ns lower: cells with slack to spare
  are sized down after the setup repair of detailed placement.
* The history file's gather path to the carry memories, +4.950 ns against
  +5.385 ns: the file now stands where the three lanes meet, about 170 um
  north of carry memory 0's pin keep-out.
* Wire length, 6.24 m against 5.78 m (8% more), and with it power, 54.52
  mW against 52.75 mW, and the static drop, 0.035% against 0.029%: the
  placement's routing target spreads the logic, and the 63 spare flops
  are on the clock tree.
* Cell area, 1,402,829 um2 against 1,400,296 um2, and repair buffers:
  the spare cells take 7,773 um2 and every SRAM input keeps its own tie
  cell, against the 24,400 um2 that removing synthesis buffers before
  placement saved. Utilization is 55.98%, under the 56% of the slot.

4 Hold and port setup, flow against sign-off
============================================

The ten worst hold paths of each mode at the fast corner, as the session
with the fast corner alone reads them after its repair (``hold_fast``),
are listed below beside the sign-off command's reading of the same
endpoints on the same layout, with the ten worst port setup paths of the
final stage at the slow corner (``make timing-table``).

.. code-block:: text

   Hold, func mode, fast corner

   ==  ==========  ==========  ======  ==================================  ==================================
   #   Flow (ns)   Sign-off    ps      Endpoint                            Startpoint
   ==  ==========  ==========  ======  ==================================  ==================================
   1      +0.0765     +0.0893   -12.8  u_predictor.g_lane[1].u_lane.half_scaled[18]$_DFFE_PP_/SCD  scan_in[4]
   2      +0.0837     +0.0946   -10.9  u_predictor.g_lane[1].u_lane.sample_double[2]$_DFFE_PP_/SCD  scan_in[3]
   3      +0.0990     +0.0922    +6.8  u_predictor.u_line_store.g_pair[0].u_sram.u_macro/A_DIN[6]  u_predictor.u_line_store.beat_data[6]$_DFFE_PP_/Q
   4      +0.1006     +0.1101    -9.5  u_predictor.u_line_store.beat_data[11]$_DFFE_PP_/D  s_prev_tdata[11]
   5      +0.1012     +0.0987    +2.5  u_regbank.write_data[20]$_DFFE_PP_/D  s_axil_wdata[20]
   6      +0.1024     +0.1118    -9.4  u_predictor.u_residuals.beat_data[45]$_DFFE_PP_/D  s_resid_tdata[45]
   7      +0.1038     +0.1011    +2.7  u_regbank.write_word[0]$_DFFE_PP_/D  s_axil_awaddr[2]
   8      +0.1043     +0.1131    -8.8  u_predictor.u_residuals.beat_data[52]$_DFFE_PP_/D  s_resid_tdata[52]
   9      +0.1043     +0.1017    +2.6  u_regbank.write_data[3]$_DFFE_PP_/D  s_axil_wdata[3]
   10     +0.1044     +0.1019    +2.5  u_regbank.write_data[17]$_DFFE_PP_/D  s_axil_wdata[17]
   ==  ==========  ==========  ======  ==================================  ==================================

   Hold, shift mode, fast corner

   ==  ==========  ==========  ======  ==================================  ==================================
   #   Flow (ns)   Sign-off    ps      Endpoint                            Startpoint
   ==  ==========  ==========  ======  ==================================  ==================================
   1      +0.0765     +0.0893   -12.8  u_predictor.g_lane[1].u_lane.half_scaled[18]$_DFFE_PP_/SCD  scan_in[4]
   2      +0.0837     +0.0946   -10.9  u_predictor.g_lane[1].u_lane.sample_double[2]$_DFFE_PP_/SCD  scan_in[3]
   3      +0.1006     +0.1101    -9.5  u_predictor.u_line_store.beat_data[11]$_DFFE_PP_/D  s_prev_tdata[11]
   4      +0.1012     +0.0987    +2.5  u_regbank.write_data[20]$_DFFE_PP_/D  s_axil_wdata[20]
   5      +0.1024     +0.1118    -9.4  u_predictor.u_residuals.beat_data[45]$_DFFE_PP_/D  s_resid_tdata[45]
   6      +0.1038     +0.1011    +2.7  u_regbank.write_word[0]$_DFFE_PP_/D  s_axil_awaddr[2]
   7      +0.1043     +0.1131    -8.8  u_predictor.u_residuals.beat_data[52]$_DFFE_PP_/D  s_resid_tdata[52]
   8      +0.1043     +0.1017    +2.6  u_regbank.write_data[3]$_DFFE_PP_/D  s_axil_wdata[3]
   9      +0.1044     +0.1019    +2.5  u_regbank.write_data[17]$_DFFE_PP_/D  s_axil_wdata[17]
   10     +0.1044     +0.1017    +2.7  u_regbank.write_strobe[0]$_DFFE_PP_/D  s_axil_wstrb[0]
   ==  ==========  ==========  ======  ==================================  ==================================

   Port setup, func mode, slow corner

   ==  ==========  ==========  ======  ==================================  ==================================
   #   Flow (ns)   Sign-off    ps      Endpoint                            Startpoint
   ==  ==========  ==========  ======  ==================================  ==================================
   1      +0.5283     +0.1657  +362.6  u_decoder.u_window.window[49]$_DFF_P_/D  m_resid_tready
   2      +0.5284     +0.1620  +366.4  u_decoder.u_window.window[48]$_DFF_P_/D  m_resid_tready
   3      +0.5485     +0.1869  +361.6  u_decoder.u_window.window[31]$_DFF_P_/D  m_resid_tready
   4      +0.5517     +0.1700  +381.7  u_decoder.u_window.window[54]$_DFF_P_/D  m_resid_tready
   5      +0.5528     +0.1438  +409.0  u_decoder.u_window.window[53]$_DFF_P_/D  m_resid_tready
   6      +0.5565     +0.1951  +361.4  u_decoder.u_window.window[32]$_DFF_P_/D  m_resid_tready
   7      +0.5623     +0.1531  +409.2  u_decoder.u_window.window[52]$_DFF_P_/D  m_resid_tready
   8      +0.5677     +0.1773  +390.4  u_decoder.u_window.window[51]$_DFF_P_/D  m_resid_tready
   9      +0.5759     +0.2085  +367.4  u_decoder.u_window.window[25]$_DFF_P_/D  m_resid_tready
   10     +0.5766     +0.1685  +408.1  u_decoder.u_window.window[27]$_DFF_P_/D  m_resid_tready
   ==  ==========  ==========  ======  ==================================  ==================================

   timing_table: largest difference 409.2 ps against 5 ps, readings DIFFER

On the inputs of the register bank the two hold readings agree within
2.7 ps, the flow's the more hopeful. The flow reads the scan inputs and
the stream inputs 8.8 to 12.8 ps more pessimistically than sign-off, and
one SRAM data input 6.8 ps more hopefully; these differences were not
traced further. The flow is never more hopeful than 6.8 ps, so the
repair's margin of 0.03 ns keeps every endpoint above the sign-off
command's zero with room for the routing of its own cells. The func
session found the worst hold at +0.0696 ns before its repair, added 11
hold cells and left +0.0765 ns; the shift session found nothing to
repair, so both readings are of the final layout.

The port setup readings differ by 0.36 to 0.41 ns, the flow's the more
hopeful. On the layout of trial h they differed by 0.26 to 0.37 ns, and
there loading the slow corner alone moved the flow's reading by 17 ps.
With the sign-off command's own slow-corner parasitics and its resolved
constraints (``effective.sdc``), a session of the flow read +0.606 ns on
the worst of these paths, and the static timer alone on the flow's files
+0.538 ns, against the sign-off command's +0.296 ns. The rest of the
difference lies in the sign-off command's own session and was not found
(design review, N11). The worst port setup path keeps +0.144 ns at
sign-off.

Correction, 2026-12-25. The port setup table above set each flow path
beside sign-off's worst path at the same endpoint, whatever its
startpoint. Every one of its rows compares a path from ``m_resid_tready``
with the decoder loop from the bit window's own registers (at
``window[53]`` the +0.1438 ns is the path from ``window[5]``), so the 0.36
to 0.41 ns is no difference between two readings of one path, and the
+0.144 ns is the decoder loop's slack, not a port path's. The hold tables
matched the same way. The tables made again with startpoints matched, on
this release's layout and on release 2.1's, are in runs record "Run
release_2_1", section 4 (design review, H9).

5 Area
======

The cells may take 1,403,470 um2 at 56% of the core. Each recovery of the
flow and its area, from the trials (runs record "Release 2.0 placement
trials", section 3), is listed below.

=================================================  ===================  ==================
Recovery                                           Area                 Where measured
=================================================  ===================  ==================
Synthesis buffers removed before placement         24,400 um2 less      detailed placement
Cells with slack sized down after the setup        38,000 um2 less,     detailed placement
repair of detailed placement                       part spent later     and final
Shared tie cells at the SRAM pins                  6,600 um2 less,      placement trial;
                                                   given up (N12)       sign-off DRC
=================================================  ===================  ==================

The release's cells take 1,402,829 um2, spare cells included, which is
55.98% of the core.

6 Spare cells
=============

The spare stage placed 63 groups on a 9 by 7 grid at a pitch of 270 um,
630 cells of 7,773 um2 in all, each group at the free place nearest its
grid point; the farthest group stands 227.9 um from its point, since
points on the SRAMs move to their edge. The largest distance from a
standard cell to its nearest group is 191.0 um, under the 200 um aimed
at. Each group holds two inverters, a NAND2, a NOR2, a multiplexer, an
AOI, a plain flop on ``clk`` and three tie cells. The floorplan check
counts the 63 spare flops apart from the 6,451 scan flops on the eight
chains, the equivalence proof of the layout netlist leaves them unpaired
on the layout side, and the clock tree reaches all of them. They are
drawn in black in ``runs/placement.png``.

7 What the head dropped
=======================

The ECO 1 machinery left the head with the fold of its patches into the
source (commit ``99742eb``): the patches of ``eco/``, the ECO's layout
stage ``flow/eco1.tcl`` and its make include, the cone, frozen-layout and
design-copy scripts, and ``signoff/hsd_eco1.toml`` with its frozen table.
Release 1.1 is rebuilt from commit ``9bdfda1``. The method of ECO 1 is
recorded in ``runs/eco1.rst``. The strict antenna check left with it.

8 Not run or not checked
========================

* The kit's extra DRC rules and density, which sign-off leaves out above
  10,000 cells; the SRAMs are black boxes to DRC and LVS.
* IR drop is measured with ideal supplies on the TopMetal1 pins.
* The strict antenna deck was not run on this GDS.
* No metal-only ECO was made with the spare cells.
* CI (``.ci/run`` with an empty HOME) passed 14 of 14 steps in 8.6 minutes on commit ``ac4105c``, whose build
  inputs are those of the release, in a clone of its own.
