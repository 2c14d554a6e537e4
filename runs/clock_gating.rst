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
complete runs on the release's outline that followed are given below, with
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
Run l2 is the release's configuration (runs record "Run release_3_0").
Its sinks arrive between 1.825 and 2.123 ns at the slow corner, and 98%
of them within 1.882 to 2.037 ns (0.155 ns): the SRAM clock pins on their
own gates come first, and one leaf of ``carry_word`` last.

The tighter limit of run r3 built the tree 0.35 ns later and took 113 more
hold cells, and the routed spread grew further from the builder's figure
(100 ps before routing, 265 ps after). In every run 98% of the sinks lie
within about 130 ps; the tails are SRAM capture registers and lane
registers far from their unit gate on the late side, and lane registers
and spare flops on the early side. No run met the specification's 0.155
ns, and a repair of the routed tree's skew, by delay cells on the early
leaves, was not tried.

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
