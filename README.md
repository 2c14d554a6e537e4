# Minnesotaite-HSD

`hsd_top` is a hard macro that decodes CCSDS 123.0-B-2 hyperspectral images
compressed with the hybrid entropy coder, bit-exact against the project's
model. It is built in IHP SG13G2 for a 117.5 MHz core clock, with seven SRAM
macros, and handed to chip integration as GDS, LEF, Liberty, netlist, SPEF
and SDC. The chip's DMA engine runs it in two passes: pass 1 decodes a
compressed segment, read last word first, into mapped residuals, and pass 2
reconstructs the samples in three prediction lanes.

![Routed layout of hsd_top](runs/layout.png)

## Release 2.0

**Release 2.0 is commit `a2a9635`, signed off by run `release_2_0`**. It
is the design of release 1.1 with ECO 1 folded into the source, `ID`
reading 0x4853_4402 (interface specification, section 4), laid out again
from synthesis in the same slot and at the same targets. Each lane takes
one patch of the centre with the history file where the three meet, the
global route before detailed routing ends without overflow, hold is
repaired as sign-off reads it at the fast corner, the core clock's chains
are balanced, and 63 groups of spare cells stand ready for metal-only
ECOs (`runs/release_2_0.rst`, `runs/release_2_0_trials.rst`).

A fresh clone of that commit, through `make signoff RELEASE=1`, gave
`SIGNOFF PASS hsd` under the release bars, and the project's own checks
passed on the layout. RTL freeze for release 2.0 is declared at commit
`50d9503`, whose RTL `make equivalence-release` proved equal to release
1.1's patched RTL with `ID` set aside (`tools/README.rst`). The hand-off
views are built by `make views` into `build/hsd/views/`; what changed at
the block's edge from release 1.1 is listed in `doc/integration.rst`,
section 11.

The table below gives each target against release 2.0's figures, from run
`release_2_0` on commit `a2a9635`, with release 1.1's beside them.

| Target | Specification | Release 2.0 | Release 1.1 |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 250 ps setup uncertainty | 8.51 ns, slack >= 0 | +0.108 ns (decoder loop) | +0.198 ns |
| Hold, fast corner, 50 ps uncertainty | slack >= 0 | +0.089 ns, a scan input into its chain's first flop | +0.052 ns |
| Register clock | 17.02 ns, synchronous, 100 ps pin skew allowed | crossings keep 0.116 ns of hold at the fast corner beyond the skew, and 0.323 ns at the slow one | 0.153 and 0.555 ns |
| Stream, AXI4-Lite and interrupt budgets | 3.4 ns and 7.7 ns outside | sdc, constrained and clocks pass | the same |
| Modes | func, shift at 25 MHz | both timed at three corners; all 8 chains shift (seven of 883 or 882 flops, one of 276) | chains of 942 to 276 |
| Outline | die at most 3,914,000 um2, locked | 3,913,490 um2; 55.98% utilization | 3,913,490 um2; 55.9% |
| Global route before detailed routing | no overflow | 0 gcell edges | 139 gcell edges (release 1.0) |
| Static IR drop | 3% per rail | 0.035% | 0.029% |
| Cells | size check at 99,000 logic cells | 96,239 logic cells | 96,704 |
| Throughput | <= 6,030 and <= 1,005 cycles | 6,000 and 1,000 | 6,000 and 1,000 |
| Bench, coverage, mutants | 12 runs, 90% lines and branches, 85% and 70% of mutants | 12 of 12 pass; 97.6% and 95.7%; 29 of 30 and 17 of 20 | 97.6% and 95.6% |
| DRC and LVS, IHP decks | no marker | DRC 0 violations (without the extra and density rules); LVS passes | the same |
| Power, workload at the typical corner | reported | 54.52 mW | 52.75 mW |
| Spare cells | a group within about 200 um of every cell | 63 groups, 630 cells, 7,773 um2; farthest cell 191.5 um from a group | none |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all built; `make check-views` passes | the same |

## Earlier releases

Each earlier release is rebuilt and signed off from its own commit, in a
fresh clone with an empty build folder, by `make signoff RELEASE=1`. Its
record holds its table of targets against results.

| Release | Commit | Run | Record | Content |
|---|---|---|---|---|
| 1.1 | `9bdfda1` | `release_1_1` | `runs/release_1_1.rst` | Release 1.0 rebuilt, with ECO 1 (`ERROR_WORD`) on its routed database |
| 1.0 | `9e6cc62` | `release_1_0` | `runs/release_1_0.rst` | The first signed-off layout of the frozen RTL |

The head no longer holds the ECO 1 machinery: its patches, its layout
stage, its cone and frozen-layout scripts and its sign-off configuration
left with the fold of the patches into the source (commit `99742eb`). The
method of ECO 1 (a functional change copied as register cones into a
routed database with every other cell locked) is recorded in
`runs/eco1.rst` for the next ECO on release 2.0's database, and
`doc/integration.rst`, section 6, says how a metal-only ECO reaches the
spare cells. The strict antenna check (the kit's deck with a diode counted
only from the layer at which it joins the net) also left the head, since
it re-read a check that the sign-off command makes.

## What is closed and what is open

Closed: every target of the table, under the release bars. Nothing is
open: there is no `signoff/pending`. The findings that waited for the
next full layout are closed by run `release_2_0`: the lanes each form one
patch (H7, `runs/placement.png`), the global route has no overflow (H8,
`runs/congestion.png`), and the hold of the port paths is repaired in a
session with the fast corner alone, whose reading of the ten worst paths
is set beside sign-off's in `runs/release_2_0.rst`, section 4 (H6). Four
mutants survive and are listed with their reasons in `tb/README.rst`.

These stay as observations or limits of what was run:

* The kit's antenna deck credits a diode that only a higher metal joins
  to the net. A copy of the deck that counts a diode only from its own
  layer found no marker on release 1.1's GDS (`runs/antenna_strict.rst`).
  It was not run on release 2.0, and the project no longer holds it.
* The DRC of sign-off runs without the kit's extra rules and without the
  density rules, as sign-off does for a design of over 10,000 cells, and
  the SRAM macros are black boxes to DRC and LVS.
* The static IR drop is taken with ideal supplies on the block's TopMetal1
  pin shapes, so the chip's own grid drop comes on top.
* `ID` tells release 2.0 from releases 1.0 and 1.1 but not those two
  apart, and a 0 at `ERROR_WORD` with `STATUS.ERROR` set means release
  1.0 or the wrap of the position at the largest segment, which rests on
  the model alone (interface specification, section 4.1).
* The spare cells have been placed, clocked and checked in the netlist,
  but no metal-only ECO has been made with them.
* The flow reads the worst port setup paths 0.36 to 0.41 ns more hopeful
  than sign-off, a difference whose cause was not found; sign-off keeps
  +0.144 ns on them (design review, N11).
* The decoder loop keeps +0.070 ns of setup slack in the flow's reading,
  against 0.147 ns in release 1.0, because the placement spreads the
  decoder's tables for routing (specification, section 9).

The chip-level checks that the block's run cannot make (the skew of the
two clock pins, the reset assertion from the pads, scan shift at the chip)
are listed in `doc/integration.rst`, section 9.

## Running it

The project needs the machine's sign-off command `signoff`, Verilator, Yosys,
OpenROAD, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. The team's
own tools for synthesis, layout, simulation and equivalence, with their
versions and the step that each one runs, are listed in `tools/README.rst`.

The test command, which CI runs through `.ci/run`, is

    make test

It runs the bench with its coverage and mutants, the model's self-check,
the test-case regeneration, the control unit bench, the layout flow
through detailed placement (spare cells and chains included) with its
timing and floorplan checks, the equivalence proofs of that flow's
netlists against the RTL, the early sign-off of the placed design, and
the self-tests of the project's checks. `make signoff` rebuilds the level
to a routed GDS and the hand-off views (`make gds views`, into
`build/hsd/` and `build/hsd/views/`) and runs the whole sign-off with the
project's own checks; `make signoff RELEASE=1` applies the release bars.
From a fresh clone the whole of `make signoff RELEASE=1` took 45.3
minutes (run `release_2_0`). `make timing-table` sets the flow's worst
paths beside the last sign-off run's, and `make equivalence-release`
proves the RTL against release 1.1's; both run outside `make signoff`.
The hand-off views and what each holds are listed in
`doc/integration.rst`, section 1, and `make check-views` checks them as
they are handed off.

## Where things are

| Folder | Content |
|---|---|
| `rtl/` | Verilog of `hsd_top` and its units |
| `tb/` | Self-checking top-level testbench |
| `model/` | Reference model in Python and the generator of the code-table RTL |
| `tests/` | Test cases, their generator, unit benches and checker self-tests |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Layout scripts, one a stage, and their settings |
| `signoff/` | Sign-off configuration and locked limits |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Run table, run records, the layout picture and the placement and congestion pictures |
| `tools/` | Command lines and scripts of the team's tools |
