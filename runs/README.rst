.. ============================================================================
.. README.rst   Table of the layout and sign-off runs
.. ============================================================================

=========
HSD runs
=========

Every run that decided something is listed below, failed ones too, with
the commit that it ran on. Each has a short record beside this file. Slack
and area figures are those of the run's own reports at the slow corner
(1.08 V, 125 C) with 5% OCV and 250 ps of setup uncertainty. SRAM timing
rests on the kit's Liberty views, which give the slow, typical and fast
corners. Figures of unrouted stages use estimated wire parasitics.

The table gives the stage reached, the worst setup slack (WNS), its total
(TNS), the worst hold slack, the global-route overflow, the router's DRC
count and the standard-cell area. A dash marks a figure that the stage
does not give. The overflow is the count of gcell edges over their
adjusted capacity in the global route's last congestion report, with the
gcells of its congestion file where they were counted. The routed runs
before ``signoff_closure`` did not keep their global-route logs, and
their overflow was not recorded. For the trials of release 2.0 the slack
and hold figures are those of the flow's final report, one corner a
session, and the cell area counts the spare cells where a trial has them
(runs record "Release 2.0 placement trials").

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - first_synthesis
     - 7959e51
     - Synthesis, LANES 2, 3 and 4
     - +0.10 (estimate)
     - --
     - --
     - --
     - --
     - 1,310,288
   * - placed_trial
     - 2dd12a2
     - Detailed placement
     - +0.455
     - 0.000
     - --
     - --
     - --
     - 1,483,509
   * - cts_tree_balance
     - 28b7a85
     - Clock tree
     - +0.220
     - 0.000
     - +0.100
     - --
     - --
     - 1,490,123
   * - route_global_reserves
     - 4a435d8
     - Global route
     - +0.320
     - 0.000
     - +0.033
     - 31 edges
     - --
     - 1,498,242
   * - route_eco
     - 5ca8d74
     - Routed, ECO
     - +0.141
     - 0.000
     - +0.094
     - not kept
     - 0
     - 1,498,605
   * - signoff_first
     - 5209097
     - Whole sign-off
     - -0.428
     - -12.48
     - met
     - not kept
     - 0
     - 1,498,605
   * - eco_signoff_parasitics
     - 4a0b6e3
     - Routed, ECO on sign-off SPEF
     - +0.140
     - 0.000
     - +0.089
     - not kept
     - 0
     - 1,507,440
   * - parasitics_correlation
     - 2ef19af
     - Routed, both ECOs on corner parasitics
     - +0.152
     - 0.000
     - +0.097
     - not kept
     - 0
     - 1,511,364
   * - signoff_second
     - 1467d13
     - Whole sign-off
     - +0.150
     - 0.000
     - +0.093
     - not kept
     - 0
     - 1,503,724
   * - lane_sharing
     - 54c35fe
     - Synthesis
     - -0.02 (estimate)
     - --
     - --
     - --
     - --
     - 1,178,674
   * - signoff_freeze
     - 6e391e3
     - Whole sign-off, SIGNOFF PASS
     - +0.151
     - 0.000
     - +0.096
     - not kept
     - 0
     - 1,388,624
   * - signoff_closure
     - b9a2c42
     - Whole sign-off from a clean checkout, locked outline, SIGNOFF PASS
     - +0.197
     - 0.000
     - +0.051
     - 139 edges (135 gcells)
     - 0
     - 1,388,450
   * - release_1_0
     - 9e6cc62
     - Release 1.0: whole sign-off from a clean checkout with the release
       bars, SIGNOFF PASS, hand-off views checked
     - +0.197
     - 0.000
     - +0.051
     - 139 edges (135 gcells)
     - 0
     - 1,388,450
   * - eco1
     - 64a1022
     - ECO 1 on the routed database of release 1.0, incremental global and
       detailed route; sign-off on the layout gave setup +0.198 and hold
       +0.052 ns
     - +0.138
     - 0.000
     - +0.094
     - 28 edges, all with free tracks
     - 0
     - 1,400,296
   * - release_1_1
     - 9bdfda1
     - Release 1.1: release 1.0 rebuilt and ECO 1 built on it from a clean
       checkout, whole sign-off of both with the release bars, SIGNOFF
       PASS twice, project checks passed
     - +0.198
     - 0.000
     - +0.052
     - 28 edges, all with free tracks
     - 0
     - 1,400,296
   * - antenna_strict
     - 2852dab
     - Kit's antenna deck with diodes counted per layer on release 1.1's
       GDS, 0 markers in 31 rules
     - --
     - --
     - --
     - --
     - --
     - 1,400,296
   * - release_2_0_trials a
     - 5eb987e
     - Release 2.0 trial a: release 1.0's flow on the folded RTL, routed, final report; 56.5% utilization
     - +0.196
     - 0.000
     - +0.094
     - 16 edges
     - 0
     - 1,423,812
   * - release_2_0_trials b
     - 5eb987e, trial edits
     - Trial b: lanes fenced for the whole placement, routed
     - --
     - --
     - --
     - 19 edges
     - 0
     - 1,448,686
   * - release_2_0_trials c
     - 5eb987e, trial edits
     - Trial c: lane regions lifted after the first placement, sizing down, spares; routed, final report
     - +0.216
     - 0.000
     - +0.081
     - 42 edges
     - 0
     - 1,430,199
   * - release_2_0_trials e
     - 5eb987e, trial edits
     - Trial e: room beside the decoder's cells; routed, final report
     - +0.150
     - 0.000
     - +0.098
     - 53 edges
     - 0
     - 1,383,480
   * - release_2_0_trials f
     - 5eb987e, trial edits
     - Trial f: decoder fenced; first global route after the clock tree
     - --
     - --
     - --
     - 107 edges (first route)
     - --
     - --
   * - release_2_0_trials g
     - 98670cb
     - Trial g: routing target of 80%, buffers removed before placement, shared ties; routed, final report
     - +0.187
     - 0.000
     - +0.098
     - 0
     - 0
     - 1,377,910
   * - release_2_0_trials h
     - 3fe4721
     - Trial h: trial g with a tie cell for each constant output; sign-off with --record, SIGNOFF FAIL on DRC M2.b (1 fault) alone
     - +0.187
     - 0.000
     - +0.097
     - 0
     - 1 (sign-off DRC)
     - 1,377,930
   * - release_2_0_trials i
     - 3fe4721, trial edits
     - Trial i: a tie cell for each SRAM input again; stopped at the global route
     - --
     - --
     - --
     - 2 edges
     - --
     - --
   * - release_2_0_trials j
     - 3fe4721, trial edits
     - Trial j: soft blockages 40 um at the east channels; stopped at the global route
     - --
     - --
     - --
     - 2 edges
     - --
     - --
   * - release_2_0_trials k
     - e03e2e9
     - Trial k: blockages 60 um, placement at 75% of the routing capacity; routed, 56.02% utilization
     - +0.072
     - 0.000
     - +0.087
     - 0
     - 0
     - 1,404,264
   * - release_2_0
     - a2a9635
     - Release 2.0: whole sign-off from a fresh clone with the release bars, SIGNOFF PASS (30 checks), project checks passed; final.def equal to trial m's
     - +0.108
     - 0.000
     - +0.089
     - 0
     - 0
     - 1,402,829
   * - eco2
     - 71dec67 to ebcd449
     - ECO 2 on release 2.0's routed layout: 14 spare gates, 37 touched nets on Metal1 to Metal3 only; router check, wiring and antennas clean on the spliced layout; six trials (runs record "ECO 2")
     - +0.069 (flow)
     - --
     - +0.092 (flow)
     - --
     - 0
     - 1,402,829
   * - eco2_record
     - working tree, code as 9f58b64
     - Whole sign-off of the ECO's layout with --record: SIGNOFF PASS hsd_eco2 (31 checks); wrote release 2.1's rows of runs/signoff.csv
     - +0.108
     - 0.000
     - +0.089
     - 0
     - 0
     - 1,402,829
   * - release_2_1
     - 9f58b64
     - Releases 2.0 and 2.1 from a fresh clone with the release bars: SIGNOFF PASS for hsd and hsd_eco2, project checks passed on both layouts
     - +0.108
     - 0.000
     - +0.089
     - 0
     - 0
     - 1,402,829
   * - gating_trials
     - d42472e to f173aac, working trees
     - Trials a to g of the gated design on release 2.0's outline, from synthesis to global route: SRAM clock pins, second-level groups, the ring beside the east SRAMs (runs record "Release 3.0: clock gating work")
     - -0.275 to +0.250 (after the tree)
     - --
     - --
     - 1 to 168
     - --
     - 1,392,144 (trial g, after global route)
   * - trial_h
     - working tree on f173aac
     - Complete gated flow, core for 1,400,000 um2, placement density 0.62, tree limit 0.13 ns: final utilization 55.1%, rising clk skew 0.215 ns at the slow corner; sign-off slack, electrical and power passed (27.33 mW)
     - +0.095 (flow)
     - 0.000
     - --
     - 0
     - 0
     - 1,366,891
   * - r3
     - working tree on 0f33299
     - Complete, core for 1,378,000 um2 (4,806 sites), density 0.60, tree limit 0.07 ns: utilization 56.4%, skew 0.265 ns
     - +0.078 (flow)
     - 0.000
     - +0.094 (flow)
     - 0
     - 0
     - 1,393,100
   * - k
     - 0605171 with limit 0.13 ns, clean clone
     - Complete, core for 1,384,000 um2, density 0.60: utilization 56.2%, skew 0.230 ns
     - +0.055 (flow)
     - 0.000
     - +0.085 (flow)
     - 0
     - 0
     - 1,391,659
   * - j, l, m, n
     - 0605171 to 447220f
     - Stopped at global route after repair with one gcell edge over at carry SRAM 0's corner (cores of 4,813, 4,831, 4,831 and 4,820 sites)
     - --
     - --
     - --
     - 1 to 2
     - --
     - --
   * - l2
     - working tree on 75e5727, as 7bb2d68
     - Complete on release 2.0's core, density 0.60, tree limit 0.13 ns, Metal2 reserve 0.30: utilization 55.45%, skew 0.298 ns; the release's configuration
     - +0.066 (flow)
     - 0.000
     - +0.070 (flow)
     - 0
     - 0
     - 1,382,478
   * - record30
     - build of 7bb2d68's content (layout of l2)
     - Whole sign-off with --record: SIGNOFF PASS hsd (30 checks); wrote release 3.0's rows of runs/signoff.csv; power 27.63 mW
     - +0.097
     - 0.000
     - +0.067
     - 0
     - 0
     - 1,382,478
   * - release_3_0
     - 391b13b
     - Release 3.0 from a fresh clone with the release bars: SIGNOFF PASS hsd (31 checks), power 27.63 mW; project checks failed on clk skew (0.298 ns) and final utilization (55.45%); exit 2
     - +0.097
     - 0.000
     - +0.067
     - 0
     - 0
     - 1,382,478
   * - o1a
     - worktree on 566e773, core for 1,392,000 um2
     - Global route after repair: stopped, one horizontal gcell edge at capacity (25 of 25) north of carry SRAM 0's west end; 4,822 sites, Metal3 reserve 0.20
     - --
     - --
     - --
     - 1
     - --
     - --
   * - o3a
     - worktree on 566e773, core for 1,396,000 um2
     - Global route after repair: stopped, one horizontal edge at capacity (30 of 30) at the same corner; 4,826 sites, Metal3 reserve 0.20
     - --
     - --
     - --
     - 1
     - --
     - --
   * - o1b
     - worktree on 566e773, core for 1,398,000 um2
     - Global route after repair: stopped, one horizontal edge over (25 of 24) at the same corner; 4,829 sites, Metal3 reserve 0.20
     - --
     - --
     - --
     - 1
     - --
     - --
   * - o3b
     - worktree on 566e773, core for 1,394,000 um2, Metal3 0.15
     - Global route after repair: stopped, one vertical edge over (17 of 16) in the decoder's tables; 4,824 sites
     - --
     - --
     - --
     - 1
     - --
     - --
   * - skew scratch runs
     - databases of l2
     - Routed tree repair and trims on copies of l2's global-route and routed databases, outside the stages: spread of clk from 0.296 ns down to 0.154 ns (runs record "Release 3.0: clock gating work", section 3.1)
     - --
     - --
     - --
     - --
     - --
     - --
   * - o1c
     - worktree on 566e773, 4,829 sites, Metal3 0.15, first clock ECO stage
     - Complete: clock ECO 0.227 to 0.154 ns; the first timing ECO's buffering step stood, utilization 56.4%, skew 0.154 ns
     - +0.139 (flow)
     - 0.000
     - +0.093 (flow)
     - 0
     - 0
     - 1,412,911
   * - o1d
     - worktree with 884f544's content
     - Complete, the release's configuration: clock ECO 0.227 to 0.140 ns, final skew 0.144 ns, utilization 55.84%; project checks pass
     - +0.124 (flow)
     - 0.000
     - +0.092 (flow)
     - 0
     - 0
     - 1,389,689
   * - o3c
     - as o1d, first timing ECO in full steps at a 0.35 ns margin
     - Complete: skew 0.141 ns, utilization 55.79%; not taken
     - +0.055 (flow)
     - 0.000
     - +0.092 (flow)
     - 0
     - 0
     - 1,387,972
   * - record30b
     - layout of o1d (884f544's content)
     - Whole sign-off with --record: SIGNOFF PASS hsd (30 checks); wrote the rows of a75b7e2 in runs/signoff.csv; power 28.53 mW
     - +0.124
     - 0.000
     - +0.092
     - 0
     - 0
     - 1,389,689
   * - release_3_0 (second run)
     - d1d4e64
     - Release 3.0 from a fresh clone with the release bars: SIGNOFF PASS hsd: 31 passed, power 28.53 mW; project checks pass, skew 0.144 ns, utilization 55.84%; exit 0; final.def equal to o1d's
     - +0.124
     - 0.000
     - +0.092
     - 0
     - 0
     - 1,389,689
   * - area trials a1 to k3
     - 1f74882 to e56d468
     - Release 4.0's area trials through the clock tree or to the final database, release 3.0's outline and cores of 4,774 to 4,829 sites (runs record "Release 4.0: area work"): final cells 1,377,774 to 1,402,887 um2 against 1,352,130 at most for the 2% die; cores of 4,774 to 4,795 sites overflowed the global route by 1 to 44 edges until the reserves came down
     - --
     - --
     - --
     - 0 to 44
     - --
     - 1,350,599 to 1,411,705 (clock tree stage)
   * - m1
     - 647d4d6 + bc190b2's trim
     - Release 4.0 RTL with the lanes' half-select reset, trim buffers at the sinks' pins, 4,817 sites: final report skew 0.158 ns (trim 0.140 ns), utilization 55.94%
     - +0.105 (flow)
     - 0.000
     - +0.087 (flow)
     - 0
     - 0
     - 1,383,242
   * - m2 (recording run)
     - aadcab9
     - m1 with a trim window of 0.125 ns; --record run: SIGNOFF FAIL hsd: 28 passed; failed: drc; open: goals; skew 0.137 ns, utilization 55.97%; final.def MD5 8ee2c0404ef16414d59d984abe58bf6c
     - +0.075
     - 0.000
     - +0.082
     - 0
     - 0
     - 1,384,485
   * - release_4_0
     - aadcab9
     - Release 4.0 from a fresh clone with the release bars: SIGNOFF FAIL hsd: 28 passed; failed: drc, goals, record; project checks pass (scan through 8 chains, control outputs and 806 gate latches known, utilization 55.97%, skew 0.137 ns, crossings, history file, views); final.def equal to m2's (MD5 8ee2c040...)
     - +0.075
     - 0.000
     - +0.082
     - 0
     - 0
     - 1,384,485
   * - release_4_1 r1
     - cecc7c7
     - Global route (release 4.1): stopped on one gcell edge one track over at (244.9, 570.1) um
     - --
     - --
     - --
     - 1
     - --
     - --
   * - release_4_1 r2
     - 0496447
     - Routed (flow final report); skew of clk 0.170 ns over 0.155 ns with a tree of inverters
     - +0.077
     - 0.000
     - +0.086
     - 0
     - 0
     - about 55.7% utilization
   * - release_4_1 r3
     - 0496447
     - Clock ECO with a tree of buffers (trim to 0.159 ns); stopped for the window of three words
     - --
     - --
     - --
     - 0
     - --
     - --
   * - release_4_1 r4
     - c849353
     - Routed with the window of three words (flow final report); 56.5% utilization, skew 0.192 ns
     - +0.103
     - 0.000
     - --
     - 0
     - 0
     - 1,404,006
   * - release_4_1 r5
     - de42482
     - Routed, gates moved to their sinks, core for 1,410,000 um2; 56.1% utilization, skew 0.153 ns
     - +0.117
     - 0.000
     - +0.095
     - 0
     - 0
     - 1,414,637
   * - release_4_1 r6
     - de42482
     - Global route on cores for 1,420,000 and 1,425,000 um2: stopped on one edge one track over at (446.5, 562.9) um
     - --
     - --
     - --
     - 1
     - --
     - --
   * - release_4_1 r7
     - 5a66226
     - Routed, placement at 68% of the routing capacity (flow final report); every flow check passes
     - +0.043
     - 0.000
     - +0.083
     - 0
     - 0
     - 1,413,096
   * - release_4_1 record
     - 5a66226
     - Whole sign-off with --record: SIGNOFF FAIL hsd: 28 passed; failed: drc (the pending row of release 4.0 with nothing under it), goals (die 3,945,697 um2, power 29.848 mW); wrote release 4.1's rows of runs/signoff.csv; final.def MD5 b00fbf05...
     - +0.040
     - 0.000
     - +0.078
     - 0
     - 0
     - 1,413,096
   * - release_4_1
     - 720a0d6
     - Release 4.1 from a fresh clone with the release bars: SIGNOFF FAIL hsd: 30 passed; failed: goals (die 3,945,697 um2, power 29.848 mW); project checks pass (scan through 8 chains, control outputs and 813 gate latches known, utilization 55.8%, skew 0.147 ns, crossings, history file, views); final.def equal to the recording run's (MD5 b00fbf05...)
     - +0.040
     - 0.000
     - +0.078
     - 0
     - 0
     - 1,413,096
   * - release_4_2 L1
     - 8170296
     - Routed, copy and window buffer gated, core for the outline; clock ECO's trim ended at 0.169 ns after sizing the tree up by 13,345 um2; 56.84% utilization; 30.144 mW
     - --
     - --
     - --
     - 0
     - 0
     - 1,435,082
   * - release_4_2 R2a
     - 8170296
     - Global route with the register bank gated as well: stopped on 6 gcell edges over at (706, 505) um
     - --
     - --
     - --
     - 6
     - --
     - --
   * - release_4_2 R2b
     - 8170296
     - Routed, L1 with second-level groups of 16; 56.36% utilization, skew 0.171 ns; 28.714 mW
     - --
     - --
     - --
     - 0
     - 0
     - 1,416,774
   * - release_4_2 R2c
     - 8170296
     - Global route, R2a with groups of 16: stopped on 2 gcell edges over at (677, 477) um
     - --
     - --
     - --
     - 2
     - --
     - --
   * - release_4_2 R3a
     - 9123d56
     - Routed, L1 with the lanes' stage 6 registers gated; 56.20% utilization, skew 0.186 ns
     - --
     - --
     - --
     - 0
     - 0
     - 1,410,547
   * - release_4_2 R3b
     - e6bcedf
     - Routed, R3a with groups of 16 (flow final report); 55.98% utilization, skew 0.135 ns; 26.39 mW; every flow check passes
     - +0.075
     - 0.000
     - +0.087
     - 0
     - 0
     - 1,402,119
   * - release_4_2 R3c
     - e6bcedf
     - Routed, R3b with the tree built to 0.10 ns; 56.09% utilization, skew 0.125 ns
     - --
     - --
     - --
     - 0
     - 0
     - 1,406,664
   * - release_4_2 R4
     - e6bcedf
     - Routed, R3b with ID 0x4853_4407; 56.46% utilization, skew 0.159 ns
     - --
     - --
     - --
     - 0
     - 0
     - 1,420,532
   * - release_4_2 record
     - e473da6
     - Whole sign-off with --record: SIGNOFF OPEN hsd: 29 passed; open: goals (die 3,912,687 um2 against the goal of 3,822,000 um2; the outline and the power of 26.392 mW met); wrote release 4.2's rows of runs/signoff.csv; final.def equal to trial R3b's (MD5 c1c6087e...)
     - +0.091
     - 0.000
     - +0.084
     - 0
     - 0
     - 1,402,119
   * - release_4_2
     - 9304f60
     - Release 4.2 from a fresh clone with the release bars: SIGNOFF FAIL hsd: 30 passed; failed: goals (the die goal of 3,822,000 um2 alone); project checks pass (scan through 8 chains, control outputs and 739 gate latches known, utilization 55.98%, skew 0.135 ns, crossings, history file, views); final.def equal to the recording run's (MD5 c1c6087e...)
     - +0.091
     - 0.000
     - +0.084
     - 0
     - 0
     - 1,402,119
