# Minnesotaite-HSD

`hsd_top` is a hard macro that decodes CCSDS 123.0-B-2 hyperspectral images
compressed with the hybrid entropy coder, bit-exact against the project's
model. It is built in IHP SG13G2 for a 117.5 MHz core clock, with seven SRAM
macros, and handed to chip integration as GDS, LEF, Liberty, netlist, SPEF
and SDC. The chip's DMA engine runs it in two passes: pass 1 decodes a
compressed segment, read last word first, into mapped residuals, and pass 2
reconstructs the samples in three prediction lanes.

![Routed layout of hsd_top, release 4.2](runs/layout.png)

## Release 4.2

Release 4.2 is release 4.1's function on a new layout from synthesis,
back inside the outline of 3,914,000 um2 and under the power goal. Three
sets of registers that were clocked in every cycle while they held now
take clock gates of their own: the configuration copy, which loses its
reset, the bit window's word buffer and word count, and the lanes' stage
6 weights, whose enables come from the phase count (specification,
section 6.4). The always-open gates of the second level take groups of
up to 16 sinks, and the core is sized for the outline (specification,
section 8.1). Pass 1 still decodes one residual a cycle at every U_max,
and the reset handover is release 4.1's. `ID` stays 0x4853_4406, since
the ports and registers behave as in release 4.1 (interface
specification, section 4). The design review's findings of this release
are L1 to L6 (`doc/design_review.rst`, section 9), and the trials that
led here are in `runs/release_4_2.rst`.

**Release 4.2 is not signed off, on the die goal alone.** From a fresh
clone of commit `9304f60`, `make signoff RELEASE=1` (run `release_4_2`,
33.8 minutes) gave `SIGNOFF FAIL hsd (not signed off): 30 passed; failed:
goals`, and the project's checks passed. The one goal item that fails is
the die of 3,912,687 um2 against the goal of 3,822,000 um2, which release
4.0 set and missed; the locked outline of 3,914,000 um2 and the power
goal are met. Its `final.def` equals that of the recording run that wrote
`runs/signoff.csv` and of trial R3b. The record of the run is
`runs/release_4_2.rst`.

The table below gives each target of release 4.2 against the figures of
run `release_4_2` on commit `9304f60`, with release 4.1's beside them (run `release_4_1` on
commit `720a0d6`).

| Target | Specification | Release 4.2 | Release 4.1 |
|---|---|---|---|
| Cells as placed | about 33,000 (the requirements), which no lane count reaches (specification, section 10) | 91,711 synthesized, 109,965 placed, **missed** | 93,475 synthesized, 111,762 placed |
| Die | 1.4:1, outline at most 3,914,000 um2, goal at most 3,822,000 um2 | 3,912,687 um2, 2,340.32 x 1,671.86 um; outline met, **goal missed, open** | 3,945,697 um2 (outline and goal missed) |
| Final utilization | 55.5% to 56.0% | 55.98% | 55.8% |
| Standard-cell area by class | every class given, the sum lower | 1,402,119 um2 (`runs/release_4_2.rst`) | 1,413,096 um2 |
| Power, workload, typical corner | at most 29 mW (goal `power_mw`) | 26.392 mW | 29.848 mW |
| Core clock, slow corner, 5% OCV, 250 ps setup uncertainty | 8.51 ns, slack >= 0 | +0.091 ns | +0.040 ns |
| Hold, fast corner, 50 ps uncertainty | slack >= 0 | +0.084 ns | +0.078 ns |
| Clock skew on `clk`, rising, all sinks, slow corner | at most 0.155 ns | 0.135 ns (0.119 ns at the fast corner) | 0.147 ns |
| Register clock crossings, beyond the 100 ps pin skew | >= 0 at both corners | 0.151 ns of hold at the fast corner, 0.681 ns at the slow one (flow's final report) | 0.139 and 0.536 ns |
| Throughput, workload | <= 6,030 and <= 1,005 cycles | 6,000 and 999 | 6,000 and 999 |
| Throughput, escapes case at U_max 32 | <= 1,005 cycles a thousand residuals | 999 | 999 |
| Function | release 4.1's | `ID` 0x4853_4406; bench 12 of 12, the reset crossing check, the control unit bench | `ID` 0x4853_4406 |
| Gate latches and control outputs after reset | known in the four-state simulation | 13 control outputs and 739 gate latches known for 64 cycles (`make control-sim`) | 13 and 813 |
| Bench, coverage, mutants on the locked bench | 12 runs, 90% lines and branches, 85% and 70% of mutants | 12 of 12 pass; 97.8% and 96.0%; 27 of 30 and 17 of 20, the same six survivors | 12 of 12; 97.8% and 96.0%; 27 of 30 and 17 of 20 |
| History file | flops and muxes, no latch; area and read slack reported | 2,742 cells, 48,376 um2; read paths +5.924 ns (lanes) and +5.046 ns (gather) | 2,782 cells, 48,443 um2 |
| Static IR drop | 3% per rail | 0.025% (0.30 mV) | 0.036% |
| DRC and LVS, IHP decks | no marker | DRC passes; LVS passes | DRC passes; LVS passes |
| Global route before detailed routing | no overflow | 0 gcell edges | 0 |
| Scan | 8 chains, gates open in shift | chains of 892 x 2, 891 x 5 and 276 flops; all 8 shift through the gates (`make scan-sim`) | 892 x 4, 891 x 3, 276 |
| Spare cells | a group within about 200 um of every cell | 70 groups, 700 cells; largest distance 176.3 um | 70 groups; 176.3 um |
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
benches still, and their `lock` check fails the same way. Release 3.0's
commit `d1d4e64` holds release 2.1's bench as locked, and is rebuilt
from a fresh clone as it was signed off. Release 4.0 is rebuilt from
commit `aadcab9`; the proof of its RTL against release 3.0's (`make
equivalence-release`, `tools/release.mk`) is kept for it and runs at
commit `91a2192`, since release 4.1 changes the function. Release 4.1 is
rebuilt from commit `720a0d6`.

| Release | Commit | Run | Record | Content |
|---|---|---|---|---|
| 4.1 | `720a0d6` | `release_4_1` | `runs/release_4_1.rst` | Pass 1 at one residual a cycle at U_max 32 and the reset handover mended; not signed off (die 3,945,697 um2 over the outline, 29.848 mW over the power goal) |
| 4.0 | `aadcab9` | `release_4_0` | `runs/release_4_0.rst`, `runs/area_work.rst` | Release 3.0's function on a die 0.47% smaller; not signed off (two DRC markers of M2.b, the die goal, the proof against release 3.0's RTL without a verdict) |
| 3.0 | `d1d4e64` | `release_3_0` | `runs/release_3_0.rst`, `runs/clock_gating.rst` | Clock gating in two levels, ECO 2 in the source, the core reset on a buffer tree; signed off, 28.53 mW |
| 2.1 | `9f58b64` | `release_2_1` | `runs/release_2_1.rst` | Release 2.0's layout with `IRQ_STATUS` in metal alone |
| 2.0 | `a2a9635` | `release_2_0` | `runs/release_2_0.rst` | Release 1.1's design with ECO 1 in the source, laid out again with spare cells |
| 1.1 | `9bdfda1` | `release_1_1` | `runs/release_1_1.rst` | Release 1.0 rebuilt, with ECO 1 (`ERROR_WORD`) on its routed database |
| 1.0 | `9e6cc62` | `release_1_0` | `runs/release_1_0.rst` | The first signed-off layout of the frozen RTL |

With ECO 2 in the source, the head no longer rebuilds release 2.0's
layout, so the ECO stage of release 2.1, its scripts, the patches of
`eco/` and the `hsd_eco2` sign-off configuration were dropped from the
head. They stay in commit `9f58b64`.

## What is closed and what is open

Closed under run `release_4_2` on commit `9304f60`: every check of the
sign-off command, among them timing at every corner and mode, the bench
with its rates of 999 cycles a thousand residuals at U_max 32, coverage
and mutants, the power of 26.392 mW at the workload, the DRC and LVS, and
the goal items but the die goal, the locked outline among them; and the
project's checks of the final utilization, the skew of `clk`, the
crossings, the history file's structure, area and read slack, the scan
shift through every chain, the control outputs and every gate latch
after reset in the four-state simulation, and the hand-off views. CI
(`.ci/run` on a fresh clone of commit `f2b8d5e`, empty HOME) passed its
20 steps in 652 s; the later commits change documents, run records and
pictures. The findings L1 to L6 are recorded with their tests and runs in
`doc/design_review.rst`, section 9.

Open, in `signoff/pending` with its cause:

* The die goal: 3,912,687 um2 against the goal of 3,822,000 um2, 2% under
  release 3.0's die. That goal needs a core of 4,774 sites by 432 rows,
  which holds at most 1,352,100 um2 of cells at 56%, and release 4.2's
  final cells are 1,402,119 um2. Release 4.0 made three kinds of attempt
  at it (runs record "Release 4.0: area work"), and release 4.1's window
  of three words added about 13,000 um2 at synthesis since. The outline
  of 3,914,000 um2 that the limits fixed at RTL freeze is met.

Observations and limits of what was run:

* The layout's final cells lie 906 um2 under the 56% bound of its core.
  The trials of this release ended between 1,402,119 and 1,435,082 um2
  for changes that moved less than 10,000 um2 at synthesis, and a trial
  that changed only the `ID` constant ended 17,507 um2 over the bound
  (`runs/release_4_2.rst`). A later change to the RTL or the flow may
  need another trial to fit.
* `ID` is release 4.1's, so a host cannot tell release 4.1 from release
  4.2 by it. Their behaviour at the ports and registers is the same.
* Section 3.1's rate is measured on the workload and the escapes case,
  and on the unit bench on segments of uniform residuals, of sparse large
  residuals, of low-entropy escapes and of bursts of escapes at U_max 8,
  16 and 32 on release 4.1's RTL (`runs/release_4_1.rst`); release 4.2
  changes none of the decoder's logic. A run of steps longer than 64 bits
  waits for the input, which supplies 64 bits a cycle.
* The clock ECO evens the rising edges of `clk`; the falling edges spread
  over 0.165 ns at the slow corner. No register uses them.
* The margins of the repairing stages were not measured again on this
  layout (`flow/margin_gaps.tcl`); release 4.0's record gives them.
* Six mutants survive on the locked bench, within the bars, as listed in
  `tb/README.rst`, section 4.1.
* The kit's strict antenna deck was not run on release 4.2. The DRC runs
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
bench, the reset crossing check with its planted fault, the proof of the
unit clock gates with its planted fault, the scan
shift of a small gated netlist, the layout flow through detailed placement
(gates of both levels, reset tree, spare cells and chains included) with
its timing and floorplan checks, the equivalence proofs of that flow's
netlists against the RTL, the early sign-off of the placed design, and
the self-tests of the project's checks. `make signoff` rebuilds the layout
to a routed GDS and the hand-off views (`make gds views`, into `build/hsd/`
and `build/hsd/views/`) and runs the whole sign-off with the project's own
checks; `make signoff RELEASE=1` applies the release bars. `make
timing-table` sets the flow's port paths beside the last sign-off run's,
outside `make signoff`. `make control-sim` is the four-state simulation of the final
netlist after reset, and `flow/margin_gaps.tcl` measures each repairing
stage's wire reading against the corners' extraction on a final layout. The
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
