.. ============================================================================
.. signoff_second.rst   Whole sign-off run of the rebuilt layout
.. ============================================================================

=============================
Run signoff_second
=============================

1 Layout
========

The run judged a clean rebuild at commit ``1467d13``: the RTL of the first
whole run, the flow with the via resistance and corner parasitics of
``runs/parasitics_correlation.rst``, the outline sized at 56% from the
final cell area, and the scan port buffers kept through repair. It was
started by ``make signoff`` with ``--record`` and took 40 minutes.

2 Results
=========

Every check passed but size. The lines below are from the report.

.. code-block:: text

   OPEN  size         1 of 2 items passed
         fail cells: 1.1108e+05 cells (at most 99000), buffers and ties aside
   setup/func/slow_1p08V_125C pass 0.14992 ns, u_decoder.u_window.window[4]
         to u_decoder.u_window.window[50]
   hold/func/fast_1p32V_m40C pass 0.093145 ns, u_predictor.carry_word[48]
         to u_predictor.u_carry_store.u_high.u_macro/B_DIN[16]
   total pass 49.32 mW on the run test=workload, mode func, corner typ_1p20V_25C
   drop/VDD pass 0.045 % (at most 3)
   deck pass ran 590 KLayout rules (0 violations)

The rows for slack, gatesim, power, ir, drc and record in
``signoff/pending`` failed only because nothing failed under them, and
were removed. The figures of this run are compared with the first whole
run below.

==============================  ===============  ===============
Figure                          signoff_first    signoff_second
==============================  ===============  ===============
Setup WNS, slow (ns)            -0.428           +0.150
Hold WNS, fast (ns)             met              +0.093
Die (um)                        2,477.6 x        2,400.8 x
                                1,770.1          1,713.4
Utilization                     52.3%            55.7%
Power, workload, typical (mW)   not run          49.32
Static drop VDD / VSS           not run          0.045% / 0.033%
DRC                             no result        0 violations
Logic cells                     111,311          111,075
==============================  ===============  ===============

3 Not checked
=============

The kit's extra DRC rules and the density rules were not run, as sign-off
does for a design of over 10,000 cells. The static drop is taken with
ideal supplies on the block's 63 TopMetal1 pin shapes of each net, so the
chip's own grid drop comes on top. The project's own checks (scan shift,
control outputs after reset, utilization, history file, crossings) were
not run on this layout, because the RTL had changed by the time the run
ended. They were run on the layout of the next RTL
(``runs/signoff_freeze.rst``).

4 Next fix
==========

The size miss was taken up in the lanes (``runs/lane_sharing.rst``).
