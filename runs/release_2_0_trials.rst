.. ============================================================================
.. release_2_0_trials.rst   Placement, route and area trials of release 2.0
.. ============================================================================

=================================
Release 2.0 placement trials
=================================

1 Start and method
==================

Release 2.0 is laid out again from synthesis of the folded RTL (ECO 1 in
the source, ``ID`` at 0x4853_4402), on the locked outline of release 1.0.
The trials below ran on 2026-12-25 on commit ``5eb987e`` and its
successors, each with the flow edits named in its row, which were not
committed until the last of them. Every trial ran the whole flow from the
same synthesized netlist to the final report, except those marked as
placement only, which ran global placement and a global route of the
placed netlist. The flow repeats exactly at its pinned thread counts: two
builds of the last configuration gave the same ``final.def`` (MD5
``aeaa0a34...``).

The trials are judged against release 1.0's stage figures, which its
build of commit ``9e6cc62`` gives: 4.84 Mum of placed wire (HPWL), -0.530
ns at global placement, 7.57 Mum of global route, 139 overflowing gcell
edges after the clock tree and 55.6% utilization at the end.

2 Trials
========

Each trial is given below with its change from the one before and its
figures. Overflow is the count of gcell edges over capacity in the last
global route after the clock tree; utilization is that of the final
database as the project's backend check reads it (cells over the rows'
area of 3,833,637 um2), spare cells included where there are any.

===  ===================================  =========  =========  ==========  ===========
#    Change                               HPWL       WNS        Overflow    Utilization
                                          (Mum)      placed     (edges)
                                                     (ns)
===  ===================================  =========  =========  ==========  ===========
a    Release 1.0's flow on the folded     4.94       -0.444     16          56.5%
     RTL, no regions
b    Lanes and history file fenced for    5.99       -2.005     19          57.2%
     the whole placement, about 55%
     fill
c    Lane regions sized for about 65%,    5.02       -1.469     42          56.7%
     lifted after the first placement;
     cells with slack sized down after
     the setup repair of detailed
     placement and of global route;
     spare cells
e    One site of room beside every        5.02       +0.012     53          55.5%
     decoder cell, sizing down at global
     route dropped
f    Decoder fenced north of the pass 2   5.49       -1.313     107         --
     streams
g    No decoder region or room;           5.28       -1.743     0           55.3%
     placement aims at 80% of the
     routing capacity; synthesis buffers
     removed before placement; shared
     tie cells
h    Trial g with a tie cell for each     5.28       -1.743     0           55.3%
     constant output; sign-off: DRC
     M2.b, 1 fault
i    Trial h with a tie cell for each     5.28       -1.743     2           --
     SRAM input again
j    Soft blockages 40 um wide west of    5.31       -0.864     2           --
     the inner SRAMs of the east stacks
k    Blockages 60 um wide, placement      5.34       -1.190     0           56.02%
     aiming at 75% of the capacity
l    Hold margin of the routed ECOs       5.34       -1.190     0           56.01%
     0.03 ns instead of 0.05 ns
m    Setup margin of the ECO on nominal   5.34       -1.190     0           55.98%
     wires 0.40 ns instead of 0.45 ns;
     the last constant output's tie
     cell beside its pin
===  ===================================  =========  =========  ==========  ===========

Trial f's build folder was later rebuilt with trial g's settings, so only
its figures up to the first global route after the clock tree are kept.
Its HPWL and placed WNS are those of a placement-only run of the same
settings.

3 Findings
==========

**Fences.** Fixed fences for the lanes (trial b) kept every lane in one
patch but lengthened the placed wire by 21% and the global route by 13%,
since the logic between the units (line and weight stores, the packer and
the configuration registers) could no longer sit among the lanes. With
compact regions lifted after the first placement and a settling placement
from there, a placement-only trial gave 4.98 Mum, 1% over trial a, and
every lane stayed in one patch (``runs/placement.png``). The history file
keeps its region to the end of placement, so that it stays in one patch
where the three lanes meet.

**Overflow.** In trials a, c and e the overflow lay in the south of the
entropy decoder, between (150, 300) and (600, 650) um; in trial f it
moved with the decoder to (0, 800) to (400, 1000) um. In that box the
cells fill only about 35% of the area: 1,785 of them are logic of the
sixteen low-entropy tables, and 400 more are the buffers of the window
bits that all sixteen read. The tables' wires, not their cells, are the
cause, so room beside the cells (trial e) and a fence (trial f) only moved
or packed the hot spot. Routability-driven placement aiming at 80% of the
capacity instead of 100% spreads that logic by its routing demand: the
placement's own global route dropped from 13 to 22 boxes to 1, and the
route after the clock tree and repair of trial g has no overflow. The
layer adjustments, the keep-outs of 20 and 10 um and the channels of 100
um are unchanged. The congestion picture (``runs/congestion.png``) shows
the use of the release layout's last global route (trial m): 1.80% of the
gcells are at 80% or more of the adjusted capacity, 0.08% at 100% or
more, and the highest use is 112%, with no overflow.

**Area.** The folded design is 7,200 um2 larger at synthesis than release
1.0 (trial a). Sizing down after the setup repair at detailed placement
took back 38,000 um2 there in trial c, but sizing down again on the
global route left paths short on extracted wires, and the routed ECO put
55,500 um2 back; that second step was dropped. Removing the synthesis
buffers before placement saved 24,400 um2 at detailed placement in a
placement trial of trial c's netlist. Trial g also let neighbouring tied
SRAM inputs of one SRAM and one value share a tie cell (235 tie cells in
place of 1,418, 6,600 um2 less in a placement trial) and ended with
1,377,910 um2 of cells, spare cells included, against 1,388,450 um2 in
release 1.0 and 1,400,296 um2 in release 1.1.

**Shared tie cells.** Trial g's layout, with a tie cell of its own for
each constant output port, was run through sign-off with ``--record``
(trial h). Every check passed but DRC, which found one M2.b spacing fault
(0.21 um) at (708.65, 1523.68) um, at the accumulator SRAM's pin edge: a
shared tie net reached three pins 0.41 to 0.48 um apart on Metal2, against
shapes of the macro that its abstract does not give the router. Each tied
SRAM input has a tie cell of its own again, and the release layout was
built without the sharing.

**Channel mouths and the last points of area.** With a tie cell on every
SRAM input the placement moved, and the global route after the clock tree
overflowed 2 edges at weight SRAM 1's west corner (trial i), where the
weight channel's wires come out of its west end and turn south along the
inner SRAM. A soft placement blockage along the west side of each stack's
inner SRAM, 40 um wide, cleared that corner, and 2 edges overflowed in
the decoder's tables instead (trial j). With 60 um and a placement aimed
at 75% of the routing capacity the route had no overflow (trial k), but
the spreading cost repair area, and the layout ended 795 um2 over 56% of
the rows' area. The routed ECOs had repaired hold to 0.05 ns with both
corners loaded, where the session with the fast corner alone, within 3.7
ps of sign-off on trial h's layout, repairs to 0.03 ns afterwards; with the ECOs at 0.03 ns
too the layout was still 423 um2 over (trial l). The ECO on nominal
wires aimed at 0.45 ns of setup slack to cover the slow corner's own
parasitics and sized up more than the ECO on those parasitics needed; at
0.40 ns the layout ends 640 um2 under 56%, with the flow's setup slack
within 3 ps (trial m, the release layout). In trials h to l the tie cell
that stayed on ``s_axil_bresp[0]`` stood 713 um from its pin; it moves
beside the pin in trial m.

4 Not checked here
==================

Trials a to g and i to l were not run through sign-off; trial h was, and
failed on DRC alone. The release layout is trial m
(``runs/release_2_0.rst``). Trials i and j stopped at the global-route
stage's check for overflow.
