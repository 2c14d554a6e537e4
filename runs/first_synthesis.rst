.. ============================================================================
.. first_synthesis.rst   Cell counts at two, three and four lanes
.. ============================================================================

=====================================
First synthesis at LANES 2, 3 and 4
=====================================

The full RTL at commit ``7959e51`` was synthesized at the slow corner
against the 8.51 ns clock, once for each lane count, with the project's
synthesis script (every register kept, as for the sign-off RTL check). The
counts below are those of the synthesis reports. Logic cells are all cells
less buffers and tie cells, which is what the sign-off size check counts.

=====  =======  ========  ===========  ===========  ======  ===========
LANES  Cells    Logic     Registers    Cell area    SRAMs   Estimated
                cells                  (um2)                slack (ns)
=====  =======  ========  ===========  ===========  ======  ===========
2      88,841   86,054    5,031        1,017,469    6       +0.10
3      114,805  111,311   6,311        1,310,288    7       +0.10
4      144,432  138,498   7,706        1,644,481    7       +0.18
=====  =======  ========  ===========  ===========  ======  ===========

Each lane costs about 26,000 cells and 1,340 registers (the step from two
to three lanes), against the specification's estimate of 10,000. The six
signed 19 by 19 products of stage 2 and their carry-save tree take about
11,500 of them, because the kit has no full-adder cell and every adder bit
is built from simple gates. The entropy decoder takes about 26,000 cells
against the estimate of 12,000, most of them in the sixteen threshold
products, the 128-bit window shifter and the refill shifter.

Decision
========

LANES is set to 3, the one of 3 and 4 nearest the mission's 33,000 cells,
which also keeps the seven SRAM macros. Two lanes would leave six macros
and still give 88,841 cells. The specification's planned size is
corrected to the measured count.

Against the limit
=================

The specification's ceiling is 66,000 cells, and the sign-off size check
allows 1.5 times that, 99,000 logic cells, in the synthesized netlist. At
three lanes the netlist holds 111,311, 12% over. Two attempts to reduce it
without a change of the RTL were made on the same commit.

==============================================  ==========  ============
Attempt                                         Logic       Change
                                                cells
==============================================  ==========  ============
Reference, balanced build, registers kept       111,311
Build for area (synthesis goal area)            110,874     -0.4%
Default register policy (equal registers        108,944     -2.1%
merged)
==============================================  ==========  ============

Neither closes the gap. The build for area gains 0.4%, and merging equal
registers saves 2% while it breaks the register pairing that the sign-off
RTL check needs, so the reference build stays. The miss was listed in
``signoff/pending``. The third attempt changed the lanes themselves: each
now uses one product array and three weight updaters in two cycles, which
brought the count to 95,562 logic cells (``runs/lane_sharing.rst``).
