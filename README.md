# Minnesotaite-HSD

`hsd_top` is a hard macro that decodes CCSDS 123.0-B-2 hyperspectral images
compressed with the hybrid entropy coder, bit-exact against the project's
model. It is built in IHP SG13G2 for a 117.5 MHz core clock, with seven SRAM
macros, and handed to chip integration as GDS, LEF, Liberty, netlist, SPEF
and SDC. The chip's DMA engine runs it in two passes: pass 1 decodes a
compressed segment, read last word first, into mapped residuals, and pass 2
reconstructs the samples in three prediction lanes.

![Routed layout of hsd_top, release 4.1](runs/layout.png)

## Release 4.1

Release 4.1 mends two faults of release 4.0's RTL and is laid out again
from synthesis, with `ID` 0x4853_4406. Pass 1 now decodes one residual a
cycle at every U_max from 8 to 32, also through runs of long codewords:
a step fires on bounds read from the escape decoders' zero counts, and
the bit window holds three words and takes the next whenever 64 bits are
free (specification, sections 3.1 and 4.4). No register that an
asynchronous reset clears feeds a flop that launches a crossing, so a pass
that ends as `rst_n` is asserted is reported whole or not at all
(specification, section 6.2), and `make check-reset-crossing` holds the
RTL to that. The layout flow now builds the clock tree of buffers only and
moves the second-level clock gates to their sinks before it. The design
review's findings of this release are K1 to K10 (`doc/design_review.rst`,
section 8), and the layouts that led here are in `runs/release_4_1.rst`.

**Release 4.1 is not signed off.** From a fresh clone of commit
`720a0d6`, `make signoff RELEASE=1` (run `release_4_1`, 35.4 minutes)
gave `SIGNOFF FAIL hsd (not signed off): 30 passed; failed: goals`, and
the project's checks passed. Its `final.def` equals that of the recording
run that wrote `runs/signoff.csv`. Every check of the sign-off command but
the goals passed, the DRC among them. The goals that fail are the die and
the power. The record of the run is `runs/release_4_1.rst`.

The window of three words costs about 13,000 um2 of cells at synthesis,
and held at 56% utilization it takes the die to 3,945,697 um2, 1.7% over
release 4.0's and 0.8% over the outline of 3,914,000 um2 that the limits
fixed at RTL freeze. The power at the workload rose to 29.848 mW against
the goal of 29 mW. Both stand in `signoff/pending` with their causes,
with the goal of a die of 3,822,000 um2 that release 4.0 missed.

The table below gives each target of release 4.1 against the figures of
run `release_4_1` on commit `720a0d6`, with release 4.0's beside them
(run `release_4_0` on commit `aadcab9`).

| Target | Specification | Release 4.1 | Release 4.0 |
|---|---|---|---|
| Cells as placed | about 33,000 (the requirements), which no lane count reaches (specification, section 10) | 93,475 synthesized, 111,762 placed, **missed** | 90,864 synthesized, 108,388 placed |
| Die | 1.4:1, outline at most 3,914,000 um2, goal at most 3,822,000 um2 | 3,945,697 um2, 2,349.44 x 1,679.42 um, **missed, open** | 3,881,414 um2 (goal missed) |
| Final utilization | 55.5% to 56.0% | 55.8% | 55.97% |
| Standard-cell area by class | every class given, the sum lower | 1,413,096 um2 (`runs/release_4_1.rst`) | 1,384,485 um2 |
| Power, workload, typical corner | at most 29 mW (goal `power_mw`) | 29.848 mW, **missed, open** | 28.72 mW |
| Core clock, slow corner, 5% OCV, 250 ps setup uncertainty | 8.51 ns, slack >= 0 | +0.040 ns | +0.075 ns |
| Hold, fast corner, 50 ps uncertainty | slack >= 0 | +0.078 ns | +0.082 ns |
| Clock skew on `clk`, rising, all sinks, slow corner | at most 0.155 ns | 0.147 ns (0.151 ns at the fast corner) | 0.137 ns |
| Register clock crossings, beyond the 100 ps pin skew | >= 0 at both corners | 0.139 ns of hold at the fast corner, 0.536 ns at the slow one (flow's final report) | 0.139 and 0.600 ns |
| Throughput, workload | <= 6,030 and <= 1,005 cycles | 6,000 and 999 | 6,000 and 1,000 |
| Throughput, escapes case at U_max 32 | <= 1,005 cycles a thousand residuals | 999 | 1,036 (case made at U_max 32 on release 4.0's RTL) |
| Function | release 4.0's, with the pass 1 rate and the reset handover mended | `ID` 0x4853_4406; bench 12 of 12, the reset crossing check, the control unit bench | `ID` 0x4853_4405 |
| Gate latches and control outputs after reset | known in the four-state simulation | 13 control outputs and 813 gate latches known for 64 cycles (`make control-sim`) | 13 and 806 |
| Bench, coverage, mutants on the locked bench | 12 runs, 90% lines and branches, 85% and 70% of mutants | 12 of 12 pass; 97.8% and 96.0%; 27 of 30 and 17 of 20, the same six survivors | 12 of 12; 27 of 30 and 17 of 20 |
| History file | flops and muxes, no latch; area and read slack reported | 2,782 cells, 48,443 um2; read paths +6.167 ns (lanes) and +5.116 ns (gather) | 2,787 cells, 48,426 um2 |
| Static IR drop | 3% per rail | 0.036% (0.43 mV) | 0.041% |
| DRC and LVS, IHP decks | no marker | DRC passes; LVS passes | DRC 2 markers of M2.b; LVS passes |
| Global route before detailed routing | no overflow | 0 gcell edges | 0 |
| Scan | 8 chains, gates open in shift | chains of 892 x 4, 891 x 3 and 276 flops; all 8 shift through the gates (`make scan-sim`) | 883 x 3, 882 x 4, 276 |
| Spare cells | a group within about 200 um of every cell | 70 groups, 700 cells; largest distance 176.3 um | 70 groups; 176.2 um |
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
commit `91a2192`, since release 4.1 changes the function.

| Release | Commit | Run | Record | Content |
|---|---|---|---|---|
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

Closed under run `release_4_1` on commit `720a0d6`: every check of the
sign-off command but the goals, among them timing at every corner and
mode, the bench with its rates of 999 cycles a thousand residuals at
U_max 32, coverage and mutants, the DRC and LVS; and the project's checks
of the final utilization, the skew of `clk`, the crossings, the history
file's structure, area and read slack, the scan shift through every
chain, the control outputs and every gate latch after reset in the
four-state simulation, and the hand-off views. CI (`.ci/run` on a fresh
clone of the same commit, empty HOME) passed its 20 steps in 596 s,
among them the reset crossing check and its planted fault. The findings
K1 to K10 are recorded with their tests and runs in
`doc/design_review.rst`, section 8.

Open, in `signoff/pending` with their causes:

* The die: 3,945,697 um2 against the outline of 3,914,000 um2 fixed at
  RTL freeze and the goal of 3,822,000 um2. The window of three words
  adds about 13,000 um2 at synthesis, its layouts ended at 1,404,006 to
  1,414,637 um2 of cells, and 56% utilization of them needs this core.
  Release 4.0 made three kinds of attempt at the goal (runs record
  "Release 4.0: area work"); release 4.1 made none at the outline.
* The power: 29.848 mW at the workload against the goal of 29 mW
  (release 4.0: 28.72 mW). The 192 flops of the window shift in every
  decoding cycle (0.708 mW in the sign-off's instance list), and the die
  is larger. No attempt at the power was made in this release.

Observations and limits of what was run:

* Section 3.1's rate is measured on the workload and the escapes case,
  and on the unit bench on segments of uniform residuals, of sparse large
  residuals, of low-entropy escapes and of bursts of escapes at U_max 8,
  16 and 32 (1,000.0 to 1,000.2 cycles a thousand residuals on the unit
  bench,
  `runs/release_4_1.rst`). A run of steps longer than 64 bits waits for
  the input, which supplies 64 bits a cycle.
* The clock ECO evens the rising edges of `clk`; the falling edges spread
  over 0.201 ns at the slow corner. No register uses them.
* The margins of the repairing stages were not measured again on this
  layout (`flow/margin_gaps.tcl`); release 4.0's record gives them.
* Six mutants survive on the locked bench, within the bars, as listed in
  `tb/README.rst`, section 4.1.
* The kit's strict antenna deck was not run on release 4.1. The DRC runs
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
