.. ============================================================================
.. release_2_1.rst   Whole sign-off of releases 2.0 and 2.1, release bars
.. ============================================================================

=================
Run release_2_1
=================

1 Release and method
====================

Release 2.1 of ``hsd_top`` is commit ``9f58b64``: release 2.0's layout
with ``IRQ_STATUS`` and ``ID`` 0x4853_4403 in metal alone, on 14 of its
spare gates (runs record "ECO 2"). A fresh clone of that commit, with an
empty build folder and the locked limits beside the project, ran ``make
signoff RELEASE=1``. It rebuilt release 2.0 from synthesis to GDS and its
views, ran the sign-off command on it with ``--release`` and the
project's checks, then built release 2.1 on release 2.0's routed layout
and did the same with ``signoff/hsd_eco2.toml``. It started at 10:26
and ended at 12:17 UTC, 110.8 minutes, and exited 0.

The layouts of the run are given below by the MD5 sums of their
``final.def``.

=======  =================================  ======================================
Release  ``final.def`` MD5                  Equal to
=======  =================================  ======================================
2.0      f2d8aaec44d0c703f9ebd62a3bd02255   Release 2.0 as released (run
                                            ``release_2_0``), which the ECO stage
                                            checked before it started
2.1      cb5153e793c471f0ae20725de346f4bd   The layout of ``make eco-layout`` in
                                            two build folders of the working
                                            tree, and of run ``eco2_record``
=======  =================================  ======================================

``runs/signoff.csv`` holds release 2.0's figures under ``hsd`` (written
by the ``--record`` run of release 2.0) and release 2.1's under
``hsd_eco2``, written by run ``eco2_record`` on the layout above. The
commits after ``9f58b64`` change only documents, run records, the ECO's
picture with its script and its ``make eco-picture`` rule; nothing that
``make signoff`` builds from has changed.

2 Results
=========

The summary lines of the sign-off command's two reports are below.

.. code-block:: text

   SIGNOFF PASS hsd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hsd_eco2: 32 passed; not applicable: rebuilt, levels

Every check of release 2.0 passed, as in run ``release_2_0``. Those of
release 2.1 are listed below, from its report.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    4 of 4 items passed
   PASS  macros       19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       12 of 12 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       18 of 18 items passed

The project's own checks passed on both layouts. Some of their lines for
release 2.1 are below. Release 2.0's lines have the same form, and its
crossing slacks lie within 5 ps of these.

.. code-block:: text

   scan: 8 chains shift 979 bits each
   control: 13 control outputs known for 64 cycles after reset
   backend: placed utilization 55.5% against 0% to 56%, passes
   backend: final utilization 56.0% against 54% to 56%, passes
   backend: crossing clk_reg_clk_fast_min slack 0.116 ns against 0.1 ns, passes
   backend: crossing clk_reg_clk_slow_min slack 0.322 ns against 0.1 ns, passes
   backend: 4 of 4 checks pass
   views: 4 of 4 checks pass

3 Figures
=========

The main figures of both reports are given below.

=====================================  ==================  ==================
Figure                                 Release 2.0         Release 2.1
=====================================  ==================  ==================
Setup slack, worst (ns)                +0.108373           +0.108360
Hold slack, worst (ns)                 +0.089329           +0.089334
Power, workload, typical corner (mW)   54.521              54.524
Static IR drop (%)                     0.035               0.035
Wire length (um)                       6,243,342           6,247,950
Vias                                   886,575             886,758
Cell area (um2)                        1,402,829           1,402,829
Utilization (%)                        55.98               55.98
DRC violations                         0                   0
Clock skew (ns)                        0.152953            0.152952
Lines and branches covered (%)         97.6 and 95.7       97.6 and 95.7
Mutants killed (%), all and control    96.7 and 85.0       96.7 and 85.0
Cells added, removed, moved, resized   --                  0, 0, 0, 0
Nets rerouted                          --                  37
=====================================  ==================  ==================

The size check counts the cells of ``files.synth``: release 2.1's is the
patched RTL's synthesis (96,574 logic cells), which only the equivalence
check reads against the layout; the layout keeps release 2.0's cells. The
before-and-after table of the ECO at three corners, from these two
reports, equals the one in runs record "ECO 2", section 4.

4 Port and hold timing tables
=============================

The tables set the flow's reading beside the sign-off command's, path by
path, each endpoint's worst path on both sides and only where both have
the same startpoint (design review, H9). The flow's side comes from
``flow/timing_paths.tcl`` on each final layout, one corner a session,
with the flow's extraction of that corner; the sign-off side from this
run's timing folders. ``make timing-table`` and ``make eco-timing-table``
printed them. Each exits 1, since the largest difference exceeds the
script's 5 ps limit.

Release 2.0's layout (``make timing-table``):

.. code-block:: text

   Hold, func mode, fast corner
   Method: each endpoint's worst path on both sides, set side by side only where both have the same startpoint

   ==  =========  =============  ====================  ===========================================================  =================================================
   #   Flow (ns)  Sign-off (ns)  Flow - sign-off (ps)  Endpoint                                                     Startpoint
   ==  =========  =============  ====================  ===========================================================  =================================================
    1    +0.0866        +0.0893                  -2.7  u_predictor.g_lane[1].u_lane.half_scaled[18]$_DFFE_PP_/SCD   scan_in[4]
    2    +0.0938        +0.0946                  -0.8  u_predictor.g_lane[1].u_lane.sample_double[2]$_DFFE_PP_/SCD  scan_in[3]
    3    +0.0990        +0.0922                  +6.8  u_predictor.u_line_store.g_pair[0].u_sram.u_macro/A_DIN[6]   u_predictor.u_line_store.beat_data[6]$_DFFE_PP_/Q
    4    +0.0996        +0.0987                  +0.9  u_regbank.write_data[20]$_DFFE_PP_/D                         s_axil_wdata[20]
    5    +0.1021        +0.1011                  +1.0  u_regbank.write_word[0]$_DFFE_PP_/D                          s_axil_awaddr[2]
    6    +0.1027        +0.1017                  +1.0  u_regbank.write_data[3]$_DFFE_PP_/D                          s_axil_wdata[3]
    7    +0.1028        +0.1017                  +1.1  u_regbank.write_strobe[0]$_DFFE_PP_/D                        s_axil_wstrb[0]
    8    +0.1028        +0.1019                  +0.9  u_regbank.write_data[17]$_DFFE_PP_/D                         s_axil_wdata[17]
    9    +0.1034        +0.1012                  +2.2  u_regbank.write_strobe[2]$_DFFE_PP_/D                        s_axil_wstrb[2]
   10    +0.1035        +0.1025                  +1.0  u_regbank.write_data[5]$_DFFE_PP_/D                          s_axil_wdata[5]
   ==  =========  =============  ====================  ===========================================================  =================================================

   Refused for a different startpoint: 0 of the 10 worst candidate endpoints

   Hold, shift mode, fast corner
   Method: each endpoint's worst path on both sides, set side by side only where both have the same startpoint

   ==  =========  =============  ====================  ===========================================================  ================
   #   Flow (ns)  Sign-off (ns)  Flow - sign-off (ps)  Endpoint                                                     Startpoint
   ==  =========  =============  ====================  ===========================================================  ================
    1    +0.0866        +0.0893                  -2.7  u_predictor.g_lane[1].u_lane.half_scaled[18]$_DFFE_PP_/SCD   scan_in[4]
    2    +0.0938        +0.0946                  -0.8  u_predictor.g_lane[1].u_lane.sample_double[2]$_DFFE_PP_/SCD  scan_in[3]
    3    +0.0996        +0.0987                  +0.9  u_regbank.write_data[20]$_DFFE_PP_/D                         s_axil_wdata[20]
    4    +0.1021        +0.1011                  +1.0  u_regbank.write_word[0]$_DFFE_PP_/D                          s_axil_awaddr[2]
    5    +0.1027        +0.1017                  +1.0  u_regbank.write_data[3]$_DFFE_PP_/D                          s_axil_wdata[3]
    6    +0.1028        +0.1017                  +1.1  u_regbank.write_strobe[0]$_DFFE_PP_/D                        s_axil_wstrb[0]
    7    +0.1028        +0.1019                  +0.9  u_regbank.write_data[17]$_DFFE_PP_/D                         s_axil_wdata[17]
    8    +0.1034        +0.1012                  +2.2  u_regbank.write_strobe[2]$_DFFE_PP_/D                        s_axil_wstrb[2]
    9    +0.1035        +0.1025                  +1.0  u_regbank.write_data[5]$_DFFE_PP_/D                          s_axil_wdata[5]
   10    +0.1043        +0.1034                  +0.9  u_regbank.write_data[13]$_DFFE_PP_/D                         s_axil_wdata[13]
   ==  =========  =============  ====================  ===========================================================  ================

   Refused for a different startpoint: 0 of the 10 worst candidate endpoints

   Port setup, func mode, slow corner
   Method: each endpoint's worst path on both sides, set side by side only where both have the same startpoint

   ==  =========  =============  ====================  ===============================================  ====================================================
   #   Flow (ns)  Sign-off (ns)  Flow - sign-off (ps)  Endpoint                                         Startpoint
   ==  =========  =============  ====================  ===============================================  ====================================================
    1    +0.6596        +0.7418                 -82.2  s_prev_tready                                    u_predictor.u_line_store.words_ahead[10]$_DFF_PP0_/Q
    2    +1.2221        +1.2689                 -46.8  u_decoder.u_window.words_read[27]$_DFFE_PP0P_/D  s_code_tvalid
    3    +1.2940        +1.3229                 -28.9  u_predictor.u_packer.y[15]$_DFFE_PP0P_/D         m_sample_tready
    4    +1.3337        +1.3782                 -44.5  u_decoder.u_window.words_read[26]$_DFFE_PP0P_/D  s_code_tvalid
    5    +1.3999        +1.4251                 -25.2  u_predictor.u_packer.y[14]$_DFFE_PP0P_/D         m_sample_tready
    6    +1.4253        +1.4917                 -66.5  s_code_tready                                    u_decoder.u_window.words_read[15]$_DFFE_PP0P_/Q
    7    +1.4618        +1.5035                 -41.7  u_decoder.u_window.words_read[25]$_DFFE_PP0P_/D  s_code_tvalid
    8    +1.5497        +1.5891                 -39.4  u_decoder.u_window.words_read[24]$_DFFE_PP0P_/D  s_code_tvalid
    9    +1.5506        +1.5602                  -9.6  u_control.words_read[8]$_DFFE_PP_/D              m_sample_tready
   10    +1.5806        +1.5871                  -6.5  u_control.words_read[11]$_DFFE_PP_/D             m_sample_tready
   ==  =========  =============  ====================  ===============================================  ====================================================

   Refused for a different startpoint: 1 of the 11 worst candidate endpoints

   =========  =============  ===================================  ==================================  =====================
   Flow (ns)  Sign-off (ns)  Endpoint                             Flow's startpoint                   Sign-off's startpoint
   =========  =============  ===================================  ==================================  =====================
     +0.8460        +0.9306  u_decoder.sigma_sum[29]$_DFFE_PP_/D  u_decoder.sigma_sum[2]$_DFFE_PP_/Q  m_resid_tready
   =========  =============  ===================================  ==================================  =====================

   timing_table: largest difference 82.2 ps against 5 ps, readings DIFFER; candidate rows refused for a different startpoint: 1

Release 2.1's layout (``make eco-timing-table``):

.. code-block:: text

   Hold, func mode, fast corner
   Method: each endpoint's worst path on both sides, set side by side only where both have the same startpoint

   ==  =========  =============  ====================  ===========================================================  =================================================
   #   Flow (ns)  Sign-off (ns)  Flow - sign-off (ps)  Endpoint                                                     Startpoint
   ==  =========  =============  ====================  ===========================================================  =================================================
    1    +0.0866        +0.0893                  -2.7  u_predictor.g_lane[1].u_lane.half_scaled[18]$_DFFE_PP_/SCD   scan_in[4]
    2    +0.0938        +0.0947                  -0.8  u_predictor.g_lane[1].u_lane.sample_double[2]$_DFFE_PP_/SCD  scan_in[3]
    3    +0.0990        +0.0922                  +6.8  u_predictor.u_line_store.g_pair[0].u_sram.u_macro/A_DIN[6]   u_predictor.u_line_store.beat_data[6]$_DFFE_PP_/Q
    4    +0.0996        +0.0988                  +0.9  u_regbank.write_data[20]$_DFFE_PP_/D                         s_axil_wdata[20]
    5    +0.1022        +0.1012                  +1.0  u_regbank.write_word[0]$_DFFE_PP_/D                          s_axil_awaddr[2]
    6    +0.1027        +0.1017                  +1.0  u_regbank.write_data[3]$_DFFE_PP_/D                          s_axil_wdata[3]
    7    +0.1028        +0.1019                  +0.9  u_regbank.write_data[17]$_DFFE_PP_/D                         s_axil_wdata[17]
    8    +0.1035        +0.1026                  +0.9  u_regbank.write_data[5]$_DFFE_PP_/D                          s_axil_wdata[5]
    9    +0.1040        +0.1017                  +2.3  u_regbank.write_strobe[2]$_DFFE_PP_/D                        s_axil_wstrb[2]
   10    +0.1044        +0.1035                  +0.9  u_regbank.write_data[13]$_DFFE_PP_/D                         s_axil_wdata[13]
   ==  =========  =============  ====================  ===========================================================  =================================================

   Refused for a different startpoint: 0 of the 10 worst candidate endpoints

   Hold, shift mode, fast corner
   Method: each endpoint's worst path on both sides, set side by side only where both have the same startpoint

   ==  =========  =============  ====================  ===========================================================  ================
   #   Flow (ns)  Sign-off (ns)  Flow - sign-off (ps)  Endpoint                                                     Startpoint
   ==  =========  =============  ====================  ===========================================================  ================
    1    +0.0866        +0.0893                  -2.7  u_predictor.g_lane[1].u_lane.half_scaled[18]$_DFFE_PP_/SCD   scan_in[4]
    2    +0.0938        +0.0947                  -0.8  u_predictor.g_lane[1].u_lane.sample_double[2]$_DFFE_PP_/SCD  scan_in[3]
    3    +0.0996        +0.0988                  +0.9  u_regbank.write_data[20]$_DFFE_PP_/D                         s_axil_wdata[20]
    4    +0.1022        +0.1012                  +1.0  u_regbank.write_word[0]$_DFFE_PP_/D                          s_axil_awaddr[2]
    5    +0.1027        +0.1017                  +1.0  u_regbank.write_data[3]$_DFFE_PP_/D                          s_axil_wdata[3]
    6    +0.1028        +0.1019                  +0.9  u_regbank.write_data[17]$_DFFE_PP_/D                         s_axil_wdata[17]
    7    +0.1035        +0.1026                  +0.9  u_regbank.write_data[5]$_DFFE_PP_/D                          s_axil_wdata[5]
    8    +0.1040        +0.1017                  +2.3  u_regbank.write_strobe[2]$_DFFE_PP_/D                        s_axil_wstrb[2]
    9    +0.1044        +0.1035                  +0.9  u_regbank.write_data[13]$_DFFE_PP_/D                         s_axil_wdata[13]
   10    +0.1044        +0.1028                  +1.6  u_regbank.write_word[3]$_DFFE_PP_/D                          s_axil_awaddr[5]
   ==  =========  =============  ====================  ===========================================================  ================

   Refused for a different startpoint: 0 of the 10 worst candidate endpoints

   Port setup, func mode, slow corner
   Method: each endpoint's worst path on both sides, set side by side only where both have the same startpoint

   ==  =========  =============  ====================  ===============================================  ====================================================
   #   Flow (ns)  Sign-off (ns)  Flow - sign-off (ps)  Endpoint                                         Startpoint
   ==  =========  =============  ====================  ===============================================  ====================================================
    1    +0.6596        +0.7418                 -82.3  s_prev_tready                                    u_predictor.u_line_store.words_ahead[10]$_DFF_PP0_/Q
    2    +1.2221        +1.2689                 -46.8  u_decoder.u_window.words_read[27]$_DFFE_PP0P_/D  s_code_tvalid
    3    +1.2940        +1.3229                 -28.9  u_predictor.u_packer.y[15]$_DFFE_PP0P_/D         m_sample_tready
    4    +1.3337        +1.3782                 -44.5  u_decoder.u_window.words_read[26]$_DFFE_PP0P_/D  s_code_tvalid
    5    +1.3999        +1.4251                 -25.2  u_predictor.u_packer.y[14]$_DFFE_PP0P_/D         m_sample_tready
    6    +1.4200        +1.4856                 -65.7  s_code_tready                                    u_decoder.u_window.words_read[15]$_DFFE_PP0P_/Q
    7    +1.4618        +1.5035                 -41.7  u_decoder.u_window.words_read[25]$_DFFE_PP0P_/D  s_code_tvalid
    8    +1.5465        +1.5554                  -9.0  u_control.words_read[8]$_DFFE_PP_/D              m_sample_tready
    9    +1.5497        +1.5891                 -39.4  u_decoder.u_window.words_read[24]$_DFFE_PP0P_/D  s_code_tvalid
   10    +1.5764        +1.5823                  -5.9  u_control.words_read[11]$_DFFE_PP_/D             m_sample_tready
   ==  =========  =============  ====================  ===============================================  ====================================================

   Refused for a different startpoint: 1 of the 11 worst candidate endpoints

   =========  =============  ===================================  ==================================  =====================
   Flow (ns)  Sign-off (ns)  Endpoint                             Flow's startpoint                   Sign-off's startpoint
   =========  =============  ===================================  ==================================  =====================
     +0.8458        +0.9300  u_decoder.sigma_sum[29]$_DFFE_PP_/D  u_decoder.sigma_sum[2]$_DFFE_PP_/Q  m_resid_tready
   =========  =============  ===================================  ==================================  =====================

   timing_table: largest difference 82.3 ps against 5 ps, readings DIFFER; candidate rows refused for a different startpoint: 1


On both layouts the flow reads every compared port setup path 5.9 to
82.3 ps less slack than sign-off. The timing models are written by the
same timer on the same extraction, so they are expected to be no more
hopeful on those ports; they were not compared with sign-off arc by arc. The port hold paths agree
within 2.7 ps. One SRAM data input (``A_DIN[6]``) reads 6.8 ps more
hopeful in the flow, which the hold repair's margin of 0.03 ns covers.
The one refused row, ``u_decoder.sigma_sum[29]``, has the decoder loop as
the flow's worst path and ``m_resid_tready`` as sign-off's. The earlier
table of release 2.0 (runs record "Run release_2_0", section 4) set
different paths side by side and is corrected by these.

Two causes of the port setup differences were found by running the flow's
timer on sign-off's own files, outside the project's scripts. The flow's
extraction gives up to about 10% more capacitance on small nets than the
sign-off command's, and on sign-off's parasitics the port input rows agree
within 0.6 ps. On the two output rows (``s_prev_tready``,
``s_code_tready``) the flow's timer takes the reference register's early
clock arrival and credits 0.043 ns of common clock path, where the
sign-off command takes the late arrival with no credit, which costs the
flow 62 to 76 ps there.

5 Not run
=========

The kit's strict antenna deck was not run on either layout. The DRC runs
without the kit's extra and density rules, and the SRAMs are black boxes
to DRC and LVS. The static IR drop is taken with ideal supplies on the
TopMetal1 pins.
