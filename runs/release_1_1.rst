.. ============================================================================
.. release_1_1.rst   Whole sign-off run of release 1.1, with the release bars
.. ============================================================================

=================
Run release_1_1
=================

1 Release and method
====================

Release 1.1 of ``hsd_top`` is commit ``9bdfda1``: release 1.0 with ECO 1,
which adds ``ERROR_WORD`` on release 1.0's routed database (record "ECO
1"). A fresh clone of that commit, with an empty build folder and the
locked limits beside the project, ran ``make signoff RELEASE=1``. That
rebuilt release 1.0 from synthesis to GDS with its views and final report,
ran the sign-off command on ``signoff/hsd.toml`` with ``--release`` and the
project's own checks, then built ECO 1 on the routed database (patches,
synthesis, plan, ECO stage, reports, GDS and views) and ran the sign-off
command on ``signoff/hsd_eco1.toml`` with ``--release`` and the project's
checks on the ECO's layout. It started at 18:20 and ended at 20:04
UTC, 103.4 minutes, and exited 0. The run did not write
``runs/signoff.csv``; its ``record`` checks compared both configurations'
figures with the file, whose ``hsd_eco1`` rows come from the ``--record``
run of record "ECO 1" on the same layout.

Release 1.0's ``final.def`` of the clone has the MD5 sum
``1bb6e3f204d9ff438461879b83bbc71e``, that of run ``release_1_0``, so
release 1.0 was rebuilt unchanged. The ECO's ``final.def`` of the clone
has the MD5 sum ``70c7487fe7ae38155664a53f8d536f72``, that of record "ECO 1", so the
ECO was rebuilt unchanged as well. CI (``.ci/run`` with an empty HOME) passed 16 of 16 steps on
commit ``df89819``, whose build inputs are those of the release, in 15
minutes in a clone of its own.

2 Results
=========

Both configurations passed every check. The lines below are from the two
reports.

Release 1.0, ``signoff/hsd.toml``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    7 of 7 items passed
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
   PASS  mutants      2 of 2 items passed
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
   SIGNOFF PASS hsd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.1, ``signoff/hsd_eco1.toml``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  macros       19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  sdc          21 of 21 items passed
   PASS  frozen       6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed
   SIGNOFF PASS hsd_eco1: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks of ``make signoff`` on each layout:

.. code-block:: text

   release 1.0:
   scan: 8 chains shift 969 bits each
   control: 13 control outputs known for 64 cycles after reset
   backend: 4 of 4 checks pass
   views: 4 of 4 checks pass
   release 1.1:
   scan: 8 chains shift 1038 bits each
   control: 13 control outputs known for 64 cycles after reset
   backend: 4 of 4 checks pass
   views: 4 of 4 checks pass

3 Figures
=========

The main figures of the two layouts are listed below, from the reports of
this run.

=========================  ===============  ===============
Figure                     Release 1.0      Release 1.1
=========================  ===============  ===============
Setup slack, slow corner   +0.1968 ns       +0.1980 ns
Hold slack, fast corner    +0.0515 ns       +0.0521 ns
Synthesized cells          98,153           99,467
Cell area                  1,388,450 um2    1,400,296 um2
Die area                   3,913,490 um2    3,913,490 um2
Wire length                5.70 m           5.78 m
Power, workload            52.15 mW         52.75 mW
Cells added / moved        --               847 / 0
Nets rerouted              --               1,692
=========================  ===============  ===============


4 Not run or not checked
========================

* The kit's extra DRC rules and the density rules, left out by sign-off
  above 10,000 cells; the insides of the SRAMs, black boxes to DRC and LVS.
* IR drop with ideal supplies on the TopMetal1 pins.
* The flow's hopeful hold reading of the scan inputs (run
  ``signoff_closure``, section 5) stays for the next full layout change.
* The position rule for a residual over 65,535 whose rescale bit lies
  beyond the segment is reached by no test. The cases err_rescale_beyond
  and err_rescale_length, added after this run with the RTL unchanged,
  reach it (interface specification, section 4.1).
