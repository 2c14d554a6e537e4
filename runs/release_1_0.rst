.. ============================================================================
.. release_1_0.rst   Whole sign-off run of release 1.0, with the release bars
.. ============================================================================

=================
Run release_1_0
=================

1 Release and method
====================

Release 1.0 of ``hsd_top`` is commit ``9e6cc62``. A fresh clone of that
commit, with an empty build folder and the locked limits beside the
project, ran ``make signoff RELEASE=1``: the whole flow from
synthesis to GDS, the hand-off views and the final report, the sign-off
command with ``--release`` (which allows nothing open), and the project's
own checks, ``make check-views`` among them. It started at 07:21 and ended
at 08:03 UTC, 41.6 minutes, about 29 of them in the sign-off command, and
exited 0. The run did not write ``runs/signoff.csv``; its ``record`` check
compared its figures with the file of run ``signoff_closure``.

The clone's ``final.def``, ``final.v`` and ``synth.v`` are equal byte for
byte to those of run ``signoff_closure``, so both runs judged one layout.
CI (``.ci/run`` with an empty HOME) passed 13 of 13 steps on the same
commit in 6.8 minutes, in a clone of its own beside this run.

2 Results
=========

The command passed every check. The lines below are from its report.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  mutants      2 of 2 items passed
   PASS  sdc          21 of 21 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       18 of 18 items passed
   figures: synth_cells=98153 die_area_um2=3.9135e+06 cell_area_um2=1.3884e+06
            wire_length_um=5.7016e+06 power_mw=52.15 period_ns=8.51
            setup_slack_ns=0.1968 hold_slack_ns=0.051482
   SIGNOFF PASS hsd: 30 passed; not applicable: frozen, rebuilt, levels,
         faults

Its figures equal those of run ``signoff_closure`` (section 2 there):
95,524 logic cells, setup +0.1968 ns at the slow corner, hold +0.0515 ns at
the fast corner, 52.15 mW, a static drop of 0.029% on VDD and 0.028% on
VSS, lines 96.97% and branches 95.03% covered, 29 of 30 and 17 of 20
mutants caught, DRC 0 and LVS passing, and a die of 3,913,490 um2.

The project's own checks of ``make signoff`` gave the lines below.

.. code-block:: text

   scan: 8 chains shift 969 bits each
   control: 13 control outputs known for 64 cycles after reset
   backend: placed utilization 54.8% against 0% to 56%, passes
   backend: final utilization 55.6% against 54% to 56%, passes
   backend: history file 2867 cells, 49060 um2 (storage_flops 456 (28958
            um2), write_muxes 999 (8319 um2), read_muxes 707 (7038 um2),
            shared_decode 15 (105 um2), tie_cells 0 (0 um2), unclassified
            0 (0 um2), repair_buffers 690 (4639 um2)); worst read path
            slack at the slow corner lanes 5.608 ns, gather 5.385 ns, passes
   backend: crossing clk_reg_clk_fast_min slack 0.120 ns against 0.1 ns, passes
   backend: crossing reg_clk_clk_fast_min slack 0.210 ns against 0.1 ns, passes
   backend: 4 of 4 checks pass
   views: files hsd_top.gds, hsd_top.lef, hsd_top.v, hsd_top.slow.lib,
          hsd_top.fast.lib, hsd_top.slow.spef, hsd_top.fast.spef,
          hsd_top.func.sdc, hsd_top.shift.sdc present
   views: abstract 239 inputs, 153 outputs; gate areas match the netlist,
          e.g. clk 1.9344 um2, m_resid_tready 0.2132 um2, m_sample_tready
          0.1807 um2, reg_clk 0.3146 um2; inputs that drive no gate:
          s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0],
          s_axil_awaddr[1], s_prev_tlast, s_resid_tlast
   views: func 168 inputs at 3.4 ns on clk, 103 outputs at 3.4 ns on clk,
          57 inputs at 7.7 ns on reg_clk, 42 outputs at 7.7 ns on reg_clk
          (and the reset and scan ports at a quarter period)
   views: shift 178 inputs and 110 outputs at 10.0 ns on clk, 59 inputs
          and 43 outputs at 10.0 ns on reg_clk
   views: func and shift clk reference pin
          u_predictor.u_line_store.g_lane[0].u_fifo.word[2][14]$_DFFE_PP_/CLK
   views: func and shift reg_clk reference pin
          u_regbank.read_data[31]$_DFFE_PP0P_/CLK
   views: 4 of 4 checks pass

The ``views`` lines for each mode are gathered here; the check prints one
line for each port group with an example line of the file.

3 Hand-off views
================

``make views`` wrote the nine files of the integration notes (section 1)
into ``build/hsd/views/``. The lines below were read from the written
files.

The func SDC (982 lines) and the shift SDC (966 lines) hold no ``source``
line and no path of the machine: no line holds a slash outside the pin
names. Both clocks and four of the func
mode's budget lines:

.. code-block:: text

   create_clock -name clk -period 8.5100 [get_ports {clk}]
   create_clock -name reg_clk -period 17.0200 [get_ports {reg_clk}]
   set_input_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay
       -reference_pin [get_pins {u_predictor.u_line_store.g_lane[0].u_fifo.word[2][14]$_DFFE_PP_/CLK}]
       [get_ports {s_code_tdata[0]}]
   set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay
       -reference_pin [get_pins {u_predictor.u_line_store.g_lane[0].u_fifo.word[2][14]$_DFFE_PP_/CLK}]
       [get_ports {m_sample_tvalid}]
   set_input_delay 7.7000 -clock [get_clocks {reg_clk}] -max -add_delay
       -reference_pin [get_pins {u_regbank.read_data[31]$_DFFE_PP0P_/CLK}]
       [get_ports {s_axil_wdata[0]}]
   set_output_delay 7.7000 -clock [get_clocks {reg_clk}] -max -add_delay
       -reference_pin [get_pins {u_regbank.read_data[31]$_DFFE_PP0P_/CLK}]
       [get_ports {irq}]

(Each ``set_*_delay`` stands on one line in the file; it is broken here
for width.) The session that wrote them gave the mean clock arrival at the
registers, without a driving cell on the clock pins: ``clk`` 1.221 ns slow
and 0.560 ns fast, ``reg_clk`` 1.251 ns slow and 0.538 ns fast.

Four pins of the abstract, shapes left out:

.. code-block:: text

   PIN clk
     USE SIGNAL ;
     ANTENNAPARTIALMETALAREA 16.177000 LAYER Metal2 ;
     ANTENNAPARTIALMETALSIDEAREA 72.706500 LAYER Metal2 ;
     ANTENNAMODEL OXIDE1 ;
     ANTENNAGATEAREA 1.934400 LAYER Metal2 ;
     ANTENNAMAXAREACAR 8.651107 LAYER Metal2 ;
     ANTENNAMAXSIDEAREACAR 38.421475 LAYER Metal2 ;
     ANTENNAMAXCUTCAR 0.018663 LAYER Via2 ;
   END clk
   PIN m_sample_tvalid
     USE SIGNAL ;
     ANTENNAPARTIALMETALAREA 2.000600 LAYER Metal3 ;
     ANTENNAPARTIALMETALSIDEAREA 9.094500 LAYER Metal3 ;
     ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
   END m_sample_tvalid
   PIN s_code_tlast
     USE SIGNAL ;
     ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
     ANTENNAPARTIALMETALAREA 5.116900 LAYER Metal4 ;
     ANTENNAPARTIALMETALAREA 51.853000 LAYER Metal5 ;
     ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
     ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
     ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
     ANTENNAMODEL OXIDE1 ;
     ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
     ANTENNAMAXAREACAR 290.110958 LAYER Metal5 ;
   END s_code_tlast
   PIN s_axil_araddr[0]
     USE SIGNAL ;
   END s_axil_araddr[0]

``s_code_tlast`` is one of the 9 inputs that carry a diode inside the
block, and so give a diffusion area beside their gate area;
``s_axil_araddr[0]`` drives no gate and gives no antenna figure. Of the
abstract's 392 signal pins, 233 inputs give a gate area, all 153 outputs a
diffusion area, and the 6 inputs that drive no gate give neither.

4 Clock insertion delay
=======================

The final report stage measured the trees on the final extraction without
the derates, with the sign-off constraints' ``sg13g2_buf_4`` driving the
clock pins; sign-off's mean arrival comes from its report's figures.

===========  ======  =========  ========  ========  ========
Clock        Corner  Mean (ns)  Earliest  Latest    Spread
                                (ns)      (ns)      (ns)
===========  ======  =========  ========  ========  ========
``clk``      slow    1.286      1.217     1.418     0.202
``clk``      fast    0.582      0.544     0.652     0.107
``reg_clk``  slow    1.278      1.278     1.292     0.014
``reg_clk``  fast    0.547      0.544     0.555     0.010
===========  ======  =========  ========  ========  ========

5 Not checked
=============

As in run ``signoff_closure`` (section 7 there): the kit's extra DRC rules
and the density rules were not run, which the release bars leave out above
10,000 cells; the SRAMs are black boxes to DRC and LVS; the static drop is
taken with ideal supplies on the TopMetal1 pins; glitch power is left out;
the ``rtl`` check rests 1,275 of its compare points on random cycles; four
mutants survive (``tb/README.rst``, section 4.1). The flow's hold repair
reads the scan input paths about 43 ps more hopeful than sign-off (run
``signoff_closure``, section 5). The chip-level checks of the integration
notes (section 9 there) are the chip's.
