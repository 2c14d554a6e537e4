.. ============================================================================
.. clock_gating.rst   Clock gates of release 3.0: choices, trials, figures
.. ============================================================================

==============================
Release 3.0: clock gating work
==============================

1 Structure
===========

Release 2.0 burned 54.52 mW at the workload, typical corner (run
``release_2_0``), 78% of it in the flip-flops and the clock tree, and had
no clock gate. Release 3.0 gates ``clk`` in two levels (specification,
section 6.4). The RTL holds three unit gates behind the wrapper
``hsd_clock_gate``: the decoder's and the predictor's, whose enables are an
OR of register outputs, and an always-open one for the rest of ``clk``.
Synthesis turns the registers' load enables into a second level of gates,
and the layout puts an always-open gate in front of each group of sinks
that has none, so that every sink of ``clk`` is two gates from the root.

The unit gates' enables were chosen so that every register behind a closed
gate holds in every state, which ``make gate-proofs`` proves register by
register (section 4). At the workload the decoder's gate is open in 33.3%
of the cycles and the predictor's in 66.5%, and both are closed in 0.2%
(a Verilator run of the bench's workload, outside the project's scripts).

2 Synthesis
===========

2.1 The reset ports' exceptions
-------------------------------

The first synthesis with gating gave gates to only 346 register bits, of
about 6,000 with a load enable. Synthesis keeps the multiplexer of a
register whose enable lies on a path under a timing exception, and the
functional constraints' maximum delay and hold false path from ``rst_n``
and ``reg_rst_n`` cover, through the scan bypass of the resets and the
flops' asynchronous clears, the paths of nearly every enable. Read without
those two lines (the constraints leave them out when ``reset_exceptions``
is 0, which only the synthesis script sets), 4,555 bits got gates at a set
size of 8. The lines stay for the layout and sign-off.

2.2 Smallest set that gets a gate
---------------------------------

The table below gives the synthesis tool's own figures for the gated RTL
(commit ``628f898`` before the capture registers were left out), at three
settings of the smallest set of bits that shares a gate. The area is that
of the whole netlist with the SRAMs, by the tool's estimate. Release 2.0's
netlist, ungated, was 1,931,586 um2 by the same estimate (99,010 cells).

==========  =====  ===========  ============  ====================
Least bits  Gates  Bits gated   Area (um2)    Bits left in small
                                              sets
==========  =====  ===========  ============  ====================
4           992    4,622        1,881,160     148
8           594    4,555        1,876,305     215
16          558    4,336        1,875,152     434
==========  =====  ===========  ============  ====================

Eight was taken: it gates within 67 bits of the 4-bit setting with 398
fewer gates, each of which clocks its own latch every cycle, and the kit's
gate drives 8 loads within its fanout limit. Power was not estimated at
this step; only the final layout's figure was measured (section 5).

2.3 Registers left without a gate
---------------------------------

These register groups are refused a gate of their own and sit behind
their unit's gate and an always-open gate of the layout:

=====================================  ====================================
Registers                              Reason
=====================================  ====================================
``u_predictor.u_history``              Flops and multiplexers without
                                       latches (456 bits)
``u_decoder.u_window``, ``sigma_*``,   The decoder's bit-window loop: the
``gamma``, ``t``                       enable comes from the same cycle's
                                       decode, and the gate's latch closes
                                       at the gate's own clock pin
``u_lane.weight_*``, ``west``,         The last stage of the lanes' loop
``held_*``
SRAM capture registers                 They share their SRAM's gate, so
                                       that the read path sees one branch
``u_regbank``                          ``reg_clk`` has no gate
=====================================  ====================================

The netlist of commit ``628f898`` holds 642 register bits behind the unit
gates alone, in the refused groups.

3 Placed trials
===============

Each trial ran the flow from synthesis on release 2.0's outline. The
figures are those of the flow's own reports.

=====  =====================================  =========================================
Trial  Change                                 Result
=====  =====================================  =========================================
a      First gated flow. SRAM clock pins      Line SRAM 0's read paths -0.275 ns after
       taken off the tree and hung on a leaf  the tree: its clock pin lies about 460 um
       of the flops that shared their net     from its capture registers, and it was
                                              hung 748 um from its leaf driver, 0.9 ns
                                              later than them
b      Capture registers without gates;       Setup +0.188 ns after the tree; line SRAM
       each SRAM's pins grouped with their    0 still 476 um from its leaf; one gcell
       nearest ungated flops                  edge over in the decoder's tables
c      Any always-open leaf of the unit;      Line SRAM 0 571 um from its leaf; ten
       routability target 0.70                edges over, seven in the ring between
                                              core and die beside carry SRAM 0
d      Each SRAM behind an always-open gate   242 always-open gates (377 before);
       of its own, left on the tree; groups   eight edges over in the east ring
       sized for full groups; target 0.75
e      Region adjustment of 0 in the ring     168 edges over: refused
f      Ring closed beside the east SRAMs      Closed beside none (a test of exact
                                              edges); eight edges over
g      As f, with a tolerance of the halo     One edge over, at carry SRAM 0's
                                              north-west corner (capacity 10, usage 11)
h      Mouth blockage 80 um; core sized for   No overflow after repair; routed with no
       1,400,000 um2 of cells; complete       violation. Final cells 1,366,891 um2,
       flow to the final layout               55.1% of the core. Rising skew of clk at
                                              the slow corner 0.215 ns, falling 0.310
                                              ns (tree limit 0.13 ns); setup +0.095 ns
=====  =====================================  =========================================

Trial h's skew was over the specification's 0.155 ns. Its 6,249 sinks of
``clk`` arrived between 2.070 and 2.285 ns at the slow corner, 98% of
them within 2.109 to 2.235 ns; the late tail was the weight SRAM 0's
capture registers and lane registers far from their unit gate, the early
one a few spare flops and lane registers. The tree stage alone was run
again on trial h's placement at three limits:

==============  =====================  ==================  ===================
Tree limit      Builder's skew (ps)    Latency (ns)        Setup after tree
==============  =====================  ==================  ===================
0.13 ns         171.8                  2.075 to 2.247      +0.201 ns
0.10 ns         148.6                  2.023 to 2.172      +0.226 ns
0.07, 0.04 ns   98.0                   2.419 to 2.517      +0.235 ns
==============  =====================  ==================  ===================

Routing and repair added 43 ps to the builder's figure in trial h. The
complete runs that followed, before the clock ECO stage, are given below, with
the rising skew of ``clk`` at the slow corner on the routed layout, the
flow's own worst slack at each corner and the final utilization.

=====  ===================================  ==========  =========  =========  ===========
Run    Settings                             Skew (ns)   Setup      Hold       Utilization
=====  ===================================  ==========  =========  =========  ===========
h      Limit 0.13 ns, density 0.62, core    0.215       +0.095     --         55.1%
       for 1,400,000 um2
r3     Limit 0.07 ns, density 0.60, core    0.265       +0.078     +0.094     56.4%
       for 1,378,000 um2
k      Limit 0.13 ns, density 0.60, core    0.230       +0.055     +0.085     56.2%
       for 1,384,000 um2
j      Limit 0.10 ns, density 0.60, core    stopped     --         --         --
       for 1,384,000 um2
l, m   Limits 0.13 and 0.10 ns, core for    stopped     --         --         --
       1,400,000 um2 (4,831 sites), Metal2
       reserve 0.35 and then 0.30
n      Limit 0.13 ns, core of 4,820 sites   stopped     --         --         --
       and 436 rows
l2     Limit 0.13 ns, density 0.60,         0.298       +0.066     +0.070     55.45%
       release 2.0's core (4,835 sites),
       Metal2 reserve 0.30
=====  ===================================  ==========  =========  =========  ===========

Runs j, l, m and n stopped at the global route after repair, each with
one gcell edge (two in m) one track over at carry SRAM 0's north-west
corner, whose gcell lies mostly over the SRAM on those cores. Runs j, k
and m ran from clean clones with the second level's earlier
grouping, in which each SRAM's clock pins took the group of their nearest
flops; the others ran with each SRAM behind its own always-open gate.
Run l2 was the configuration of release 3.0's first release run (runs record
"Run release_3_0", section 1).
Its sinks arrive between 1.825 and 2.123 ns at the slow corner, and 98%
of them within 1.882 to 2.037 ns (0.155 ns): the SRAM clock pins on their
own gates come first, and one leaf of ``carry_word`` last.

The tighter limit of run r3 built the tree 0.35 ns later and took 113 more
hold cells, and the routed spread grew further from the builder's figure
(100 ps before routing, 265 ps after). In every run 98% of the sinks lie
within about 130 ps; the tails are SRAM capture registers and lane
registers far from their unit gate on the late side, and lane registers
and spare flops on the early side. No run met the specification's 0.155
ns with the tree limit alone; the routed tree's repair and trim of
sections 3.1 and 3.2 did.

In trials c to g the scan enable's repair buffers and the predictor tree's
branches ran from the carry channel to the logic north of the carry stack
along the east edge, outside the core. The release's layout keeps signal
wiring out of that ring beside the four east SRAMs and widens the mouth
blockage west of each inner SRAM from 60 to 80 um.

Trial g's cells after global routing and repair covered 1,392,144 um2
(release 2.0: 1,402,829 um2 at the same stage), against 1,333,308 um2 after
detailed placement. The synthesis netlist shrank by 45,313 um2 (1,188,659
to 1,143,346 um2 before scan), but the layout added the always-open gates
with their tie cells (about 8,700 um2), more hold cells behind the deeper
tree (438 at the tree against 390) and the repair of the longer clock
latency, so the final cells shrink by under 1%. The outline of release 3.0
is sized from trial h's final area (specification, section 8.1). On that
smaller outline a spare pitch of 270 um left a lane register 216.7 um from
its nearest group, and the pitch became 250 um.

3.1 Where the routed spread comes from
--------------------------------------

The arrivals of run l2's sinks were read at three stages of its own
databases, at the slow corner without derates (the specification's
measure): 0.160 ns after the tree on placement estimates (only one SRAM
pin outside a 0.155 ns window), 0.341 ns on the global routes' estimates,
and 0.296 ns after detailed routing and extraction. Against the placement
estimates the global routes moved most sinks by -0.09 to +0.04 ns, and
167 sinks by +0.13 to +0.16 ns: the branches that feed gates in the carry
channel from buffers north of carry SRAM 0 run round the SRAM's west end,
which the builder's estimates do not see (one leaf net of two loads was
1,581 um long for a half perimeter of 660 um). The tree limit cannot
reach a spread that only the routes make, and the tree had to be evened
out on the routes themselves.

These scratch runs, outside the flow's stages, tried the means at hand on
run l2's databases:

==========================================  ==================================
Means                                       Spread of clk at the slow corner
==========================================  ==================================
The tool's repair of the routed tree        0.296 to 0.237 ns after detailed
(limit 0.12 ns, no timing)                  routing; its own reading 0.205 ns
The same repair on the global routes,       0.341 to 0.244 and 0.270 ns on
twice, then detailed routing and the        the routes, 0.294 ns routed, 0.219
repair of the routed tree                   ns after the routed repair
A first trim of the leaf drivers' sizes     0.341 ns, then 0.262 to 0.295 ns
on the global routes, each round routed     over five rounds: each new global
again from scratch                          route moved the other clock routes
The trim on the routed database, each       0.219 to 0.173 ns in four rounds;
round placed and routed as an edit, leaf    late nets then had no size left
drivers only
The same, each size judged over the leaf    0.219 to 0.154 ns in four rounds
nets that share the driver's input, and
the drivers one level up for late nets
The same, up to four levels up, counted     on release 3.0's outline 0.227 to
through gates                               0.140 ns in three rounds
==========================================  ==================================

3.2 The clock ECO stage
-----------------------

The flow gained a stage after detailed routing, ``flow/clock_eco.tcl``. It
runs the tool's repair of the routed tree with a limit of 0.08 ns and then
the trim of ``flow/clock_trim.tcl``, whose rounds read the extracted
arrivals, size drivers and add buffers, and have the edits placed, routed
and extracted before the next round:

- the window of 0.140 ns whose misses cost least, a late ps costing four
  early ones, since a late net can only be pulled in by a faster driver;
- each leaf net outside it gets the size of its driver (inverters with
  inverters, buffers with buffers) whose misses over all the leaf nets
  behind the driver's input net cost least; an early net that no size
  brings in gets a buffer in front of its sinks;
- for a net still late, the drivers one to four levels above it, counted
  through gates, are sized the same way over the leaf nets behind their
  own input nets.

No gate is touched and no sink changes its branch, so every register keeps
its gates. On release 3.0's layout the tool's repair took its round back,
because it would have lost 34 ps of setup slack that was met, and the
trim took the spread from 0.227 to 0.147, 0.141 and 0.140 ns in three
rounds, which sized 240 drivers and added 8 buffers; a fourth round found
no net outside the window. The timing ECOs after it moved
the sinks by a few ps: the final layout's rising spread is 0.144 ns at the
slow corner, and 0.123 ns at the fast one. The trim evens the rising
edges alone; the falling spread at the slow corner is 0.261 ns (0.299 ns
in run l2), which the registers do not use and the gates' latches see only
through their timed enable paths.

On the trimmed tree the first timing ECO's buffering step stood where on
the untrimmed tree it had been taken back: it resized 8,314 cells and
added 1,066 buffers, 1.3% of the area, for the last 0.03 to 0.09 ns of
its 0.40 ns margin on nominal wires, and that layout ended at 56.4%
utilization with 0.139 ns of setup slack. That ECO now takes small steps
only (``flow/eco.tcl``); a trial that kept the full repair with a margin
of 0.35 ns ended at 55.79% with +0.055 ns, against 55.84% and +0.124 ns
with small steps (the flow's own figures).

3.3 The outline, sized again
----------------------------

With run l2's cells the core of release 2.0 is 0.1 point under the floor of
55.5%. Sized for 1,398,000 um2 in place of 1,404,000 um2, the core has
4,829 sites and 436 rows (2,317.92 x 1,648.08 um, 0.35% less area). Trials
to the global route, each from the same netlist:

=====  ====================================  ====================================
Core   Global route reserves                 Repaired global route
=====  ====================================  ====================================
4,822  Metal2 0.30, Metal3 0.20              One horizontal edge at capacity, just
                                             north of carry SRAM 0's west end
4,826  Metal2 0.30, Metal3 0.20              One horizontal edge at capacity, at
                                             the same corner
4,829  Metal2 0.30, Metal3 0.20              One horizontal edge over (capacity
                                             24, usage 25), at the same corner
4,829  Metal2 0.30, Metal3 0.15              No overflow
4,824  Metal2 0.30, Metal3 0.15              One vertical edge over in the
                                             decoder's tables
=====  ====================================  ====================================

The edge that stops the smaller cores lies in the pin keep-out north of
carry SRAM 0's west end, where the wires of the SRAM's pin edge turn west
past those that leave the carry channel's mouth, and it is horizontal, so
the Metal3 reserve was lowered from 0.20 to 0.15. The release takes 4,829
sites with that reserve.

4 Proofs
========

=================================  ==========================================
Proof                              Result
=================================  ==========================================
``make gate-proofs``               Equivalent, strict mode, register by
                                   register, gates as enables: 6,574 register
                                   bits and 1,808 SRAM pins, 126 s
``make gate-proofs-selftest``      The decoder's ``retiring`` term dropped:
                                   not equivalent, at ``retiring`` and at the
                                   accumulator SRAM's ``B_MEN``
``make equivalence-release``       Release 2.1's RTL with ``ID`` set to the
                                   head's against the head's with its gates
                                   read open: equivalent from reset, 153
                                   outputs, 95 s; without the ``ID`` edit it
                                   differs at ``s_axil_rdata[0]``
=================================  ==========================================

5 Power
=======

The power of release 3.0's layout at the workload is given in the release
record (runs record "Run release_3_0"), by class and by unit.
