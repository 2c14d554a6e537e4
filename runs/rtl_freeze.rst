.. ============================================================================
.. rtl_freeze.rst   RTL freeze and the outline that it fixes
.. ============================================================================

==========
RTL freeze
==========

1 Frozen RTL
============

The RTL is frozen at commit ``54c35fe``, the last commit that changed
``rtl/``. Its lanes share one product array and three weight updaters
between stages (``runs/lane_sharing.rst``), which the size check of the
whole sign-off run called for. From here on an RTL change needs a reason
from a report, a review or a failing test, named in its commit message.

2 Outline
=========

The outline follows from the final database of the clean rebuild at
commit ``6e391e3`` (the build of ``make signoff``), which the whole run
``signoff_freeze`` judged. The figures are given below.

==========================================  ========================
Figure                                      Value
==========================================  ========================
Synthesized standard-cell area              1,178,674 um2
Scan flops swapped in (6,344)               +92,084 um2
Standard cells, detailed placement          1,366,621 um2
Standard cells, final database (after       1,388,624 um2
scan, clock trees, hold cells and repair)
SRAM macros (7)                             743,368 um2
Cell area that sizes the core               1,404,000 um2
Core at 56%                                 3,834,585 um2
Core                                        2,320.80 x 1,651.86 um
Die, core 10 um inside                      2,340.80 x 1,671.86 um
                                            (1.400:1)
Utilization, detailed placement / final     55.0% / 55.6%
==========================================  ========================

The core is sized from 1,404,000 um2, 1.1% above the final area of this
build. Sized from the final area itself, the rebuilds ended at 56.1% to
56.2%, because the first ECO adds buffers on a denser core (outlines from
1,375,000 to 1,392,000 um2 were tried at commits ``a5051b3`` and before).
``PLACED_CELL_AREA`` in ``flow/settings.tcl`` holds the figure, and
``CLOCK_ALLOWANCE`` (1.02) the growth from detailed placement to the final
database, which the floorplan check adds to a placed layout.
