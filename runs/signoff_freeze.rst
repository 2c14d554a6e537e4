.. ============================================================================
.. signoff_freeze.rst   Whole sign-off run of the frozen RTL
.. ============================================================================

=============================
Run signoff_freeze
=============================

1 Layout
========

The run judged the build of ``make signoff`` at commit ``6e391e3``: the
frozen RTL with its shared lane stages, the improved testbench, the
outline of ``runs/rtl_freeze.rst``, and both routed ECO stages on the
flow's own corner parasitics. ``make signoff`` ran the sign-off command
with ``--record`` (36 minutes) and then the project's own checks.

2 Results
=========

The command passed every check. The lines below are from its report.

.. code-block:: text

   PASS  size         2 of 2 items passed
         cells pass 95555 cells (at most 99000), buffers and ties aside
   PASS  slack        39 of 39 items passed
         setup/func/slow_1p08V_125C 0.15061 ns, u_decoder.u_window.window[2]
               to u_decoder.staged_delta[8]
         hold/func/fast_1p32V_m40C 0.096222 ns, u_predictor.carry_word[15]
               to u_predictor.u_carry_store.u_low.u_macro/B_DIN[15]
   PASS  mutants      all 29 of 30 caught, control 17 of 20 caught
   PASS  coverage     lines 96.968 %, branches 95.03 %
   PASS  power        total 52.26 mW on the run test=workload, corner typ_1p20V_25C
   PASS  ir           drop/VDD 0.033 %, drop/VSS 0.031 % (at most 3)
   PASS  drc          ran 590 KLayout rules, 0 violations
   PASS  lvs          13 of 13 items passed
   SIGNOFF PASS hsd: 29 passed; not applicable: frozen, rebuilt, levels,
         faults, record

The project's own checks of ``make signoff`` gave the lines below.

.. code-block:: text

   scan: 8 chains shift 968 bits each (872, 872, 872, 872, 872, 872, 870
         and 242 flops, each pattern out after its length)
   control: 13 control outputs known for 64 cycles after reset
   backend: placed utilization 55.0% against 0% to 56%, passes
   backend: final utilization 55.6% against 54% to 56%, passes
   backend: history file 456 cells, 28958 um2, worst read path slack
            4.285 ns at the slow corner, passes
   backend: crossing clk_reg_clk_fast_min slack 0.115 ns against 0.1 ns, passes
   backend: crossing reg_clk_clk_fast_min slack 0.207 ns against 0.1 ns, passes
   backend: no clock-path slew limit in the constraints, check skipped
   backend: 4 of 4 checks pass

The figures of the three whole runs are compared below.

==============================  ==============  ==============  ==============
Figure                          signoff_first   signoff_second  signoff_freeze
==============================  ==============  ==============  ==============
Logic cells (size check)        111,311         111,075         95,555
Setup WNS, slow (ns)            -0.428          +0.150          +0.151
Hold WNS, fast (ns)             met             +0.093          +0.096
Die (um)                        2,477.6 x       2,400.8 x       2,340.8 x
                                1,770.1         1,713.4         1,671.9
Utilization                     52.3%           55.7%           55.6%
Wire length (m)                 6.82            6.85            5.74
Power, workload, typical (mW)   not run         49.32           52.26
Static drop VDD / VSS           not run         0.045 / 0.033%  0.033 / 0.031%
DRC violations                  no result       0               0
Verdict                         FAIL            FAIL (stale     PASS
                                                pending rows)
==============================  ==============  ==============  ==============

3 Not checked
=============

The kit's extra DRC rules and the density rules were not run, as sign-off
does for a design of over 10,000 cells, and the SRAM macros are black
boxes to DRC and LVS. The static drop is taken with ideal supplies on the
block's TopMetal1 pin shapes, so the chip's grid drop comes on top. The
power figure leaves out glitch power, since the workload runs without cell
delays. Four mutants survive and are listed with their reasons in the
testbench's notes (``tb/README.rst``, section 4.1).
