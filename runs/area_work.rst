.. ============================================================================
.. area_work.rst   Area trials of release 4.0, failed ones included
.. ============================================================================

=============================
Release 4.0: area work
=============================

1 Where the area went
=====================

Release 3.0's final netlist holds 1,389,689 um2 of standard cells, and
synthesis gives 1,143,346 um2 before scan. ``scripts/area_table.py``
splits a build's final cells by class, from the master or from the name
that the inserting step gives a cell, and credits each cell to the first
stage from which it is present in every later stage's DEF. The table below
is its reading of release 3.0's release run (run ``release_3_0``). The
sized column is the growth by sizing since the cell entered. The spare
groups' ties are counted with the spare gates, and the clock ECO's trim
buffers and the register clock's delay buffers with the clock tree.

==============  ======  =========  ========  ==================================================
Class           Cells   Area um2   Sized     Inserted by stage (um2)
==============  ======  =========  ========  ==================================================
Flops           6,522   414,393    +399      synthesis 410,963, spares 3,429
Clock gates     805     24,830     0         synthesis 17,366, gate levels 7,464
Spare gates     630     5,207      0         spares
Ties            1,676   12,164     0         global placement 10,371, gate levels 1,756
Rebuffer        13,327  98,709     -1,210    global placement 53,176, detailed placement
                                             25,770, clock tree 14,746, global route 5,017
Clock tree      3,476   36,136     +3,331    clock tree 36,048, clock ECO 87
Design rules    1,608   12,848     -163      global placement 3,389, then 9,459 over five
                                             later stages
Hold            1,102   9,691      +111      clock tree 4,824, global route 2,175, ECOs 2,659
Rebuilt logic   16,010  150,220    -575      detailed placement 107,842, clock tree 42,377
Ports, scan     379     3,863      +924      global placement, stitch
Reset tree      151     2,373      0         reset tree
Antenna         13      71         0         routing
Logic           65,461  619,186    -2,353    synthesis (19,497 of its cells, 187,515 um2,
                                             were taken out)
Total           111,160 1,389,689  +463
==============  ======  =========  ========  ==================================================

Global placement's repairs kept 53,176 um2 of buffers, and detailed
placement's setup repair rebuilt 107,842 um2 of logic in place of
synthesized cells.

2 Trials
========

Each trial ran the flow from the floorplan through the global route, and
the later ones to the final database. Release 3.0's outline has 4,829
sites by 436 rows; the goal of a die at most 3,822,000 um2 needs 4,774
sites by 432 rows, whose core holds 1,333,420 to 1,352,130 um2 of cells at
55.5 to 56.0%. The first batch used release 3.0's netlist, the others
release 4.0's. Cell areas are those of the clock tree stage's database
(CTS) and of the final one; overflow counts the gcell edges of the
repaired global route at or over capacity.

=====  =========================================================  =====  ==========  ==========  ========
Trial  Change against the row before (or the named row)           Sites  CTS um2     Final um2   Overflow
=====  =========================================================  =====  ==========  ==========  ========
3.0    Release 3.0's flow (run ``release_3_0``)                   4,829  1,383,039   1,389,689   0
a1     Global placement keeps no repair above overflow 0.1        4,829  1,392,040   --          10
a2     a1, setup repair of failing paths only at detailed         4,829  1,411,705   --          23
       placement: it ended at -1.80 ns and the tree stage's
       full repair made up for it
a3     a1, setup repair gives slack beyond its target back as     4,829  1,358,214   --          22
       area
b1     a3, SRAM pins share ties, area recovery after the tree's   4,829  1,360,512   --          2
       and the global route's setup repairs, region boxes from
       the SRAMs
b2     b1, a second incremental global placement after the        4,829  1,386,931   --          9
       design rule repair
b3     b1, placement aims at 70% of the routing capacity          4,829  1,374,566   --          0
       instead of 75%
c1     b3, global-route setup margin 0.20 ns (its gap)            4,774  1,381,987   --          3
c2     c1, area per 1% of period 0.5% instead of 1.2%             4,774  1,366,570   --          3
c3     c1, placement and tree setup margins -0.10 ns (their gap)  4,774  1,350,599   --          11
d1     c2, detailed placement's margin -0.10 ns, Metal2 reserve   4,774  1,365,907   --          3
       0.25, channel mouth blockages 110 um
d2     d1, placement aims at 65% of the routing capacity          4,774  1,372,682   --          44
d3     d1, Metal4 reserve 0.05                                    4,774  1,365,907   --          3
e1     d1, tree margin -0.10 ns, no recovery after the global     4,774  1,352,962   --          1
       route's repair
e2     e1                                                         4,786  1,363,917   --          2
e3     e1                                                         4,795  1,365,004   --          1
f1-3   e1 to e3, Metal2 reserve 0.20 and Metal3 0.10              4,774  as e1-e3    --          1, 0, 0
                                                                  to
                                                                  4,795
g3     f3, no setup repair at the global route                    4,795  1,365,004   1,399,808   0
h1     g3, area per 1% of period 0.2%                             4,795  --          1,377,864   0
h2     g3                                                         4,804  --          1,384,004   0
i1     g3                                                         4,815  --          1,391,291   0
i2     g3                                                         4,822  --          --          2
i3     g3                                                         4,829  --          1,384,496   0
j1     i3, setup repair of the failing paths alone at the global  4,829  --          1,377,774   0
       route, margin 0.20 ns
j2     j1                                                         4,815  --          1,389,154   0
j3     i3, full setup repair at the global route, margin 0.20 ns  4,829  --          --          1
k1     j1                                                         4,817  --          1,386,911   0
k2     j1                                                         4,822  --          1,402,887   0
k3     j1                                                         4,826  --          1,383,128   0
=====  =========================================================  =====  ==========  ==========  ========

The overflow of i2, and of k2 and k3 at first, was read as one or two
edges: the router had written the first route's markers into the
repaired route's report (GRT-1279), while its own table gave no overflow.
The flow now drops those markers before the second route, and k2 and k3
were routed again from there. Whether earlier trials' single edges were
of the same kind was not checked, since their builds were reused.

3 What the trials show
======================

No trial's final cells came under 1,377,000 um2, against 1,352,130 um2 at
most for the 2% goal, and every core of 4,774 to 4,795 sites left one to
eleven gcell edges over at the west mouth of the weight channel, at carry
SRAM 0's north-west corner or in the decoder's tables, until the Metal2 and
Metal3 reserves came down.

The repairs' buffers move between classes when a stage stops keeping
them, as the plan's review foresaw (design review, finding A2). Trial h2
ends with 65,500 um2 of rebuffer cells, 39,547 um2 of design rule buffers,
115,184 um2 of rebuilt logic and 660,291 um2 of synthesized logic: 880,522
um2 together, against 880,963 um2 in release 3.0. What the trials did
save is the SRAM pins' ties (about 7,800 um2 of 1,079 ties), some clock
tree, and the setup repair's area beyond its target, and the late stages
spend much of it again. The final area moved by 10,000 to 20,000 um2 from
one trial to the next with small changes (h2, i1 and j2 at 4,804 to 4,815
sites), as much as any single change gained.

Two changes cost more than they saved and were dropped: the setup repair
of failing paths alone at detailed placement (a2), and a second global
placement after the repair (b2). Without a setup repair at the global
route (g3 to i3) the timing ECO added up to 1,054 hold cells, and i3 ended
0.095 ns short of setup at the slow corner in the flow's reading. With
the failing paths repaired there to the estimate's gap of 0.20 ns (j1 to
k3) the ECO added 140 to 800 hold cells; j1 still ended 0.082 ns short,
and j2 and k1 to k3 met setup and hold in the flow's reading. The final
slack of one outline is as little foreseeable as its area.

The outline is therefore sized from the final trials for the release
(section 4), and the die goal stays open with its best figure.

4 Outline of the release
========================

The release takes trial k1's outline, 4,817 sites by 435 rows, sized for
1,388,000 um2 of cells, with the flow of trial j1. The candidates were
first judged against the area that sizes the core (56% of 3,806,014 um2),
which the rows and sites round down to 3,801,885 um2: k1 was taken for
55.97% and is 56.03%, 1,224 um2 of cells over the bound. k3 (4,826 sites)
fits at 55.70%, with a die of 3,897,436 um2, and k2 (4,822 sites) does not
(56.3%).

k1's clock ECO also left ``clk`` over its skew target (0.175 ns), and its
trim could not pull in two leaf nets of carry SRAM 0's capture registers.
Two trims of the same routed database with the late side weighted 12 and
40 times, in place of 4, widened the spread to 0.29 and 0.32 ns. k2's trim
ended at 1.206 ns: a buffer put in front of one SRAM clock pin stood at
the macro's middle, and the legalizer moved it away from both ends of its
net. The trim now puts such a buffer at the sinks' pins.

The release RTL then changed (the lanes' half-select copies take the core
reset), and the layout was made again on k1's outline (trial m1). Its
trim reached 0.140 ns and the final report 0.158 ns: the timing ECO and
the hold repairs after the trim widened the window by 18 ps. Trimmed to
0.125 ns on the same routed database (m2), the final spread is 0.137 ns,
the final cells are 1,384,485 um2 (55.97%), the global route had no
overflow, and the flow's final report meets setup (+0.069 ns) and hold
(+0.087 ns). m2 is the release's layout. The skew below is the rising spread of ``clk``
at the slow corner in the final report (k2 and k3: the clock ECO's last
reading, since no final report ran).

=====  =========================================================  =====  ===========  ========  ========
Trial  Change                                                     Sites  Final um2    Util      Skew
=====  =========================================================  =====  ===========  ========  ========
k1     j1's flow                                                  4,817  1,386,911    56.03%    0.176
k2     j1's flow                                                  4,822  1,402,887    56.3%     1.206
k3     j1's flow                                                  4,826  1,383,128    55.70%    0.201
m1     k1, lanes' half select reset, trim buffers at the pins     4,817  1,383,242    55.94%    0.158
m2     m1, trim window 0.125 ns                                   4,817  1,384,485    55.97%    0.137
=====  =========================================================  =====  ===========  ========  ========

5 Not run
=========

No trial changed the synthesis or the RTL for area: synthesis's area goal
gives 0.4% by its own help, and the history file's read paths were not
remapped. The hold margin into the SRAMs was not split from the others'.
The trials' timing is the flow's own reading; only the release run was
signed off.
