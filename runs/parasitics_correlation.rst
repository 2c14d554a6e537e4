.. ============================================================================
.. parasitics_correlation.rst   Flow extraction against sign-off's
.. ============================================================================

==============================
Run parasitics_correlation
==============================

1 Cause
=======

The routed layouts of the first session read the decoder loop about
0.57 ns later at sign-off than in the flow, and a clean rebuild reached a
positive sign-off slack only through an ECO on the SPEF files of an
earlier sign-off run (``runs/eco_signoff_parasitics.rst``). Two causes
were found in this run.

1. The platform's RC script, which every stage sources, gives each via cut
   of Via1 to Via4 a resistance of 2 ohm and TopVia1 0.4 ohm. The kit's
   technology LEF gives 20 ohm and 4 ohm, and sign-off extracts with the
   LEF's figures.
2. The flow timed both corners on one nominal extraction. Sign-off scales
   the wire capacitance by 1.12 at the slow corner and 0.88 at the fast
   one, as its SPEF headers show (``*C_UNIT 1.12 PF``).

2 Fix
=====

Each stage now puts the technology LEF's via resistance back after the
platform script (``VIA_RESISTANCE`` in ``flow/settings.tcl``). The routed
stages extract once, write the nominal SPEF and a copy for each corner
with its capacitance unit scaled, and read each copy for its corner
(``read_corner_parasitics`` in ``flow/corners.tcl``). The second ECO
(``flow/eco_spef.tcl``) works on these copies instead of an earlier
sign-off run's files and writes the final database, so ``make gds`` from
a clean checkout gives the layout that sign-off judges. The hand-off SPEF
files get the same scaling.

3 Results
=========

The first column is the layout of ``runs/route_eco.rst``. The others are
one clean rebuild at commit ``59f64e7`` with the via fix, timed after its
first ECO, and sign-off's ``--only slack,electrical`` on that database.

==============================  =============  =============  =============
Slow corner setup WNS (ns)      Vias 2 ohm,    Vias 20 ohm,   Vias 20 ohm,
                                nominal C      nominal C      corner C
==============================  =============  =============  =============
Flow, after the first ECO       +0.141         +0.247         -0.165
Sign-off, same layout           -0.428         -0.136         -0.136
Flow minus sign-off             +0.569         +0.383         -0.029
==============================  =============  =============  =============

With both fixes the flow reads 29 ps worse than sign-off. The second ECO
on the corner copies then took the rebuild at commit ``2ef19af`` to
+0.152 ns at the slow corner and +0.097 ns of hold at the fast one, on the
flow's own figures, with no router violation. The frozen outline of
commit ``1467d13`` gave +0.135 ns in the flow, and the whole sign-off run
on that layout passed slack and electrical (``runs/signoff_second.rst``).

4 Not checked
=============

The correlation was measured on one layout and one path group, the
decoder loop. The fast corner's hold was compared only through the whole
run's pass.
