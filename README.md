# Minnesotaite-HSD

`hsd_top` is a hard macro that decodes CCSDS 123.0-B-2 hyperspectral images
compressed with the hybrid entropy coder, bit-exact against the project's
model. It is built in IHP SG13G2 for a 117.5 MHz core clock, with seven SRAM
macros, and handed to chip integration as GDS, LEF, Liberty, netlist, SPEF
and SDC. The chip's DMA engine runs it in two passes: pass 1 decodes a
compressed segment, read last word first, into mapped residuals, and pass 2
reconstructs the samples in three prediction lanes.

![Routed layout of hsd_top, release 3.0](runs/layout.png)

## Release 3.0

Release 3.0 is a new layout from synthesis. It gates the core clock for
power: three unit gates in the RTL (the entropy decoder's, the predictor's
and an always-open one for the rest), 560 gates that synthesis infers from
the registers' load enables, and an always-open gate of the layout in front
of every group of sinks without a gate of its own, so that every sink of
`clk` is two gates from the root (specification, section 6.4). Every
gate's test enable is `scan_en`. ECO 2 is folded into the source, so
`IRQ_STATUS` is part of the RTL, and `ID` reads 0x4853_4404. The core reset
reaches its flops through a planned buffer tree (specification, section
6.2). The RTL was frozen for release 3.0 at commit `628f898`, where the
bench, the gate proofs and the equivalence proofs passed.

**Release 3.0 is signed off.** From a fresh clone of commit `d1d4e64`,
`make signoff RELEASE=1` (40.6 minutes, run `release_3_0`) gave
`SIGNOFF PASS hsd: 31 passed` under the release bars, with the power goal met at 28.53 mW
against release 2.0's 54.52 mW, and every project check passed, among them
the skew of `clk` (0.144 ns against 0.155 ns) and the final utilization
(55.84% against 55.5% to 56.0%) in an outline 0.35% smaller than release
2.0's. The record of the run is `runs/release_3_0.rst`; the gating work,
the routed tree's repair and trim, the outline's sizing and the trials are
in `runs/clock_gating.rst`. A first release run, on commit `391b13b`,
missed the skew (0.298 ns) and the utilization (55.45%); the flow's clock
ECO stage and the smaller core came after it (runs record "Run
release_3_0", section 1).

The table below gives each target of release 3.0 against the figures of
run `release_3_0` on commit `d1d4e64`, with release 2.0's beside them
(run `release_2_0`; release 2.1 kept release 2.0's layout).

| Target | Specification | Release 3.0 | Release 2.0 and 2.1 |
|---|---|---|---|
| Power, workload, typical corner | at most 32 mW (goal `power_mw`) | 28.53 mW (goal met) | 54.52 mW |
| Core clock, slow corner, 5% OCV, 250 ps setup uncertainty | 8.51 ns, slack >= 0 | +0.124 ns (decoder window) | +0.108 ns |
| Hold, fast corner, 50 ps uncertainty | slack >= 0 | +0.092 ns, an address input of the accumulator SRAM | +0.089 ns |
| Register clock crossings, beyond the 100 ps pin skew | >= 0 at both corners | 0.126 ns of hold at the fast corner, 0.520 ns at the slow one (flow's final report) | 0.116 and 0.323 ns |
| Clock skew on `clk`, all sinks, slow corner | at most 0.155 ns | 0.144 ns rising (0.123 ns at the fast corner), after the flow's clock ECO trim | 0.155 ns |
| Every `clk` sink behind the same gate levels | two gates, test enables on `scan_en` | 6,256 sinks behind two of 805 gates (3 unit, 560 inferred, 242 always open); floorplan check passes | no gate |
| Final utilization | 55.5% to 56.0% | 55.84% | 55.98% |
| Die | smaller by the area freed; at most 3,914,000 um2 (locked) | 3,899,865 um2, 2,337.92 x 1,668.08 um (0.35% smaller) | 3,913,490 um2 |
| Global route before detailed routing | no overflow | 0 gcell edges | 0 |
| Core reset | a designed distribution (H10) | buffer tree of 151 cells in 3 levels to 1,044 pins; recovery +5.186 ns (slow corner), removal +0.601 ns (fast corner), flow's timing | 35 repair buffers in series, recovery +1.38 ns |
| Throughput | <= 6,030 and <= 1,005 cycles | 6,000 and 1,000 | 6,000 and 1,000 |
| Function | release 2.1's, `ID` 0x4853_4404 | equal from reset to release 2.1's RTL with gates read open and `ID` set aside; `ID` 0x4853_4404 | `ID` 0x4853_4403 |
| Unit gates | no register loaded behind a closed gate | proved register by register in every state (`make gate-proofs`); planted fault found | -- |
| Bench, coverage, mutants on the locked bench | 12 runs, 90% lines and branches, 85% and 70% of mutants | 12 of 12 pass with 6,000 and 1,000 cycles; 97.6% and 95.7%; 27 of 30 and 17 of 20; 3 of 3 planted faults caught | 12 of 12; 97.6% and 95.7%; 29 of 30 and 17 of 20 |
| History file | flops and muxes, no latch; area and read slack reported | no latch or gate inside; 2,778 cells, 48,414 um2; read paths +5.898 ns (lanes) and +5.108 ns (gather) | 2,891 cells, 49,190 um2 |
| Static IR drop | 3% per rail | 0.030% (VSS), 0.023% (VDD) | 0.035% |
| DRC and LVS, IHP decks | no marker | DRC 0 violations (without the extra and density rules); LVS passes | DRC 0 violations; LVS passes |
| Scan | 8 chains, gates open in shift | chains of 883, 883, 882 x 5 and 276 flops; all 8 shift through the gates (`make scan-sim`) | 883, 882 x 6, 276 |
| Spare cells | a group within about 200 um of every cell | 70 groups, 700 cells, 8,636.5 um2; largest distance 183.2 um | 63 groups, 630 cells |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all built; `make check-views` passes | all built |

## Earlier releases

Each earlier release is rebuilt from its own commit, in a fresh clone with
an empty build folder, by `make signoff RELEASE=1`. Releases 2.0 and 2.1
are both rebuilt from commit `9f58b64`, which signs off release 2.0 and
then lays release 2.1 on it. The bench is now locked to release 2.1's
patched bench, which commit `9f58b64` holds only as a patch, so the
sign-off command's `lock` check fails there on `tb/hsd_tb.sv` alone, for
`hsd` and `hsd_eco2` (seen in a clone of that commit on this machine);
every other check is as its record gives it. The older commits hold older
benches still, and their `lock` check fails the same way.

| Release | Commit | Run | Record | Content |
|---|---|---|---|---|
| 2.1 | `9f58b64` | `release_2_1` | `runs/release_2_1.rst` | Release 2.0's layout with `IRQ_STATUS` in metal alone |
| 2.0 | `a2a9635` | `release_2_0` | `runs/release_2_0.rst` | Release 1.1's design with ECO 1 in the source, laid out again with spare cells |
| 1.1 | `9bdfda1` | `release_1_1` | `runs/release_1_1.rst` | Release 1.0 rebuilt, with ECO 1 (`ERROR_WORD`) on its routed database |
| 1.0 | `9e6cc62` | `release_1_0` | `runs/release_1_0.rst` | The first signed-off layout of the frozen RTL |

With ECO 2 in the source, the head no longer rebuilds release 2.0's
layout, so the ECO stage of release 2.1, its scripts, the patches of
`eco/` and the `hsd_eco2` sign-off configuration were dropped from the
head. They stay in commit `9f58b64`.

## What is closed and what is open

Closed under run `release_3_0` on commit `d1d4e64`: every check of the
sign-off command, the power goal (28.53 mW against 32 mW, from 54.52 mW),
timing at every corner and mode, the crossings, the skew of `clk`, the
final utilization in a smaller outline, the history file's structure,
area and read slack, the gates' test enables and levels, the scan shift
through every chain, the control outputs after reset with the gates'
latches in the simulation, and the hand-off views. The findings of the
review of release 3.0's plan (P1 to P4), H10 (the core reset tree), H11
(the gates that the documents named now exist) and I1 (the timing table's
rule) are closed with their runs in `doc/design_review.rst`, section 6.
No target is open, and `signoff/pending` was removed.

These stay as observations or limits of what was run:

* The die is 0.35% smaller than release 2.0's, not the 2 to 3.5% that the
  plan expected: the gates free the enable multiplexers, but the
  always-open gates, the deeper tree, its 1,102 hold cells and the trim
  take most of that back (cells 0.9% under release 2.0's), and the core is
  sized to hold the final cells between 55.5% and 56.0% (specification,
  section 8.1). Cores of 4,822 to 4,829 sites needed the Metal3 reserve
  at 0.15 to route, and 4,824 sites did not route.
* The clock ECO evens the rising edges of `clk`; the falling edges spread
  over 0.261 ns at the slow corner. No register uses them; the gates'
  latches see them through their timed enable paths.
* `make timing-table` passes on release 3.0's layout: the rows read from
  -39.8 to +4.2 ps against sign-off (runs record "Run release_3_0",
  section 5).
* Six mutants survive on the locked bench, within the bars; the two that
  only keep a clock gate open longer, and the four of release 2.x, are
  listed with their reasons in `tb/README.rst`, section 4.1.
* In the four-state simulation the latches of the decoder's and the
  predictor's gates stay unknown after reset until the first start,
  because the SRAM wrappers' `read_pending` flags, terms of the clock
  requests, have no reset. The control outputs are known. In silicon the
  flags clear at the first edge that the gate passes.
* The kit's strict antenna deck was not run on release 3.0. The DRC runs
  without the kit's extra and density rules, and the SRAMs are black
  boxes to DRC and LVS. The static IR drop is taken with ideal supplies
  on the TopMetal1 pins.

The chip-level checks that the block's run cannot make (the skew of the
two clock pins, the reset assertion from the pads, scan shift at the chip)
are listed in `doc/integration.rst`, section 9.

## Running it

The project needs the machine's sign-off command `signoff`, Verilator, Yosys,
OpenROAD, KLayout, Icarus Verilog, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`. The team's own tools for synthesis, layout, simulation and
equivalence, with their versions and the step that each one runs, are
listed in `tools/README.rst`.

The test command, which CI runs through `.ci/run`, is

    make test

It runs the locked bench with its coverage, mutants and planted faults,
the model's self-check, the test-case regeneration, the control unit
bench, the proof of the unit clock gates with its planted fault, the scan
shift of a small gated netlist, the layout flow through detailed placement
(gates of both levels, reset tree, spare cells and chains included) with
its timing and floorplan checks, the equivalence proofs of that flow's
netlists against the RTL, the early sign-off of the placed design, and
the self-tests of the project's checks. `make signoff` rebuilds the layout
to a routed GDS and the hand-off views (`make gds views`, into `build/hsd/`
and `build/hsd/views/`) and runs the whole sign-off with the project's own
checks; `make signoff RELEASE=1` applies the release bars. `make
timing-table` sets the flow's port paths beside the last sign-off run's,
and `make equivalence-release` proves the RTL, with its clock gates read
as open, against release 2.1's; they run outside `make signoff`. The
hand-off views and what each holds are listed in `doc/integration.rst`,
section 1, and `make check-views` checks them as they are handed off.

## Where things are

| Folder | Content |
|---|---|
| `rtl/` | Verilog of `hsd_top` and its units |
| `tb/` | Self-checking top-level testbench, locked |
| `model/` | Reference model in Python and the generator of the code-table RTL |
| `tests/` | Test cases, their generator, unit benches, planted faults, the gate proofs' wrapper and checker self-tests |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Layout scripts, one a stage, and their settings |
| `signoff/` | Sign-off configuration and locked limits |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Run table, run records, the layout picture and the placement and congestion pictures |
| `tools/` | Command lines and scripts of the team's tools |
