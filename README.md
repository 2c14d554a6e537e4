# Minnesotaite-HSD

`hsd_top` is a hard macro that decodes CCSDS 123.0-B-2 hyperspectral images
compressed with the hybrid entropy coder, bit-exact against the project's
model. It is built in IHP SG13G2 for a 117.5 MHz core clock, with seven SRAM
macros, and handed to chip integration as GDS, LEF, Liberty, netlist, SPEF
and SDC. The chip's DMA engine runs it in two passes: pass 1 decodes a
compressed segment, read last word first, into mapped residuals, and pass 2
reconstructs the samples in three prediction lanes.

![Routed layout of hsd_top, release 2.0, whose cells and upper metal release 2.1 keeps](runs/layout.png)

## Release 2.1

**Release 2.1 is commit `9f58b64`, signed off by run `release_2_1`**. It
is release 2.0's layout with a change in metal alone: the read-only
register `IRQ_STATUS` at 0x38 gives the host's interrupt handler the
enabled events, and `ID` reads 0x4853_4403 (interface specification,
section 4). Fourteen of release 2.0's spare gates, in four groups 131 to
265 um from the register bank, carry the change. No cell is added,
removed, moved or resized, and only the masks of Metal1, Via1, Metal2,
Via2 and Metal3 change (`runs/eco2.rst`).

The head's RTL, bench, model and cases stay release 2.0's. The change
stands in `eco/` as patches, which `make eco-src` applies to a copy under
`build/eco2/`. `make eco-layout` starts from release 2.0's routed layout,
rebuilt by make, and stops unless its `final.def` has release 2.0's MD5
sum. It routes only the touched nets, in a session where every other
wire is held, and splices their wiring into the layout.

A fresh clone of that commit, through `make signoff RELEASE=1`, rebuilt
release 2.0 and then release 2.1 and gave `SIGNOFF PASS` for `hsd` and
for `hsd_eco2` under the release bars, and the project's own checks
passed on both layouts (`runs/release_2_1.rst`). The hand-off views of
release 2.1 are built by `make eco-views` into `build/eco2/views/`; what
changed from release 2.0 is listed in `doc/integration.rst`, section 12.

The table below gives each target against release 2.1's figures, from run
`release_2_1` on commit `9f58b64`, with release 2.0's from the same run.

| Target | Specification | Release 2.1 | Release 2.0 |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 250 ps setup uncertainty | 8.51 ns, slack >= 0 | +0.108 ns (decoder loop) | +0.108 ns |
| Hold, fast corner, 50 ps uncertainty | slack >= 0 | +0.089 ns, a scan input into its chain's first flop | +0.089 ns |
| Register clock | 17.02 ns, synchronous, 100 ps pin skew allowed | crossings keep 0.116 ns of hold at the fast corner beyond the skew, and 0.322 ns at the slow one | 0.116 and 0.323 ns |
| Stream, AXI4-Lite and interrupt budgets | 3.4 ns and 7.7 ns outside | sdc, constrained and clocks pass; the `s_axil_araddr` setup arcs grow to 4.05 ns of the 9.0 ns inside | the same; arcs up to 2.80 ns |
| Modes | func, shift at 25 MHz | both timed at three corners; all 8 chains shift (seven of 883 or 882 flops, one of 276) | the same |
| Outline | die at most 3,914,000 um2, locked | 3,913,490 um2; 55.98% utilization | the same |
| Metal-only change | spare cells only; Via4, Metal5, TopVia1, TopMetal1 unchanged | 0 cells added, removed, moved or resized; 37 nets rerouted (the plan's 37); masks of Metal1 to Metal3 and Via1 to Via2 | -- |
| Global route before detailed routing | no overflow | 0 gcell edges in the ECO's route of the touched nets | 0 gcell edges |
| Static IR drop | 3% per rail | 0.035% | 0.035% |
| Cells | size check at 99,000 logic cells | 96,574 logic cells in the patched RTL's synthesis; the layout keeps release 2.0's cells | 96,239 |
| Throughput | <= 6,030 and <= 1,005 cycles | 6,000 and 1,000 | 6,000 and 1,000 |
| Bench, coverage, mutants | 12 runs, 90% lines and branches, 85% and 70% of mutants | 12 of 12 pass; 97.6% and 95.7%; 29 of 30 and 17 of 20; 3 of 3 planted faults caught | 12 of 12; 97.6% and 95.7%; 29 of 30 and 17 of 20 |
| DRC and LVS, IHP decks | no marker | DRC 0 violations (without the extra and density rules); LVS passes | the same |
| Power, workload at the typical corner | reported | 54.52 mW | 54.52 mW |
| Spare cells | a group within about 200 um of every cell | 14 gates of 4 groups used; 364 of 378 gates left | 63 groups, 630 cells, 7,773 um2 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all built; `make eco-check-views` passes | all built; `make check-views` passes |

## Earlier releases

Each earlier release is rebuilt and signed off from its own commit, in a
fresh clone with an empty build folder, by `make signoff RELEASE=1`. Its
record holds its table of targets against results.

| Release | Commit | Run | Record | Content |
|---|---|---|---|---|
| 2.0 | `a2a9635` | `release_2_0` | `runs/release_2_0.rst` | Release 1.1's design with ECO 1 in the source, laid out again with spare cells |
| 1.1 | `9bdfda1` | `release_1_1` | `runs/release_1_1.rst` | Release 1.0 rebuilt, with ECO 1 (`ERROR_WORD`) on its routed database |
| 1.0 | `9e6cc62` | `release_1_0` | `runs/release_1_0.rst` | The first signed-off layout of the frozen RTL |

## What is closed and what is open

Closed: every target of the table, for both layouts, under the release
bars. Nothing is open: there is no `signoff/pending`. The findings of the
review of release 2.1 (F1 to F6), the port timing table (H9) and the
ECO's own findings (G1 to G6) are closed with their tests or runs in
`doc/design_review.rst`, section 5. H10, the serial buffer chain of the
core reset, waits for the next full layout, since a metal-only release
cannot change it. Four mutants survive and are listed with their reasons
in `tb/README.rst`.

The port timing table now sets the flow's and sign-off's readings side by
side only where both have the same startpoint (H9). On release 2.0's and
2.1's layouts the flow reads the port setup paths 6.5 to 82.2 ps more
pessimistic than sign-off and the port hold paths within 2.7 ps, so the
0.36 to 0.41 ns of finding N11 compared different paths, and no port
margin is needed (`runs/release_2_1.rst`, section 4).

These stay as observations or limits of what was run:

* The kit's strict antenna deck (a diode counted only from its own
  layer) was run on release 1.1 (`runs/antenna_strict.rst`) and not on
  releases 2.0 and 2.1, and the project no longer holds it.
* The DRC of sign-off runs without the kit's extra rules and without the
  density rules, as sign-off does for a design of over 10,000 cells, and
  the SRAM macros are black boxes to DRC and LVS.
* The static IR drop is taken with ideal supplies on the block's TopMetal1
  pin shapes, so the chip's own grid drop comes on top.
* `ID` tells releases 2.1 and 2.0 apart and from releases 1.0 and 1.1,
  but not those two apart, and a 0 at `ERROR_WORD` with `STATUS.ERROR`
  set means release 1.0 or the wrap of the position at the largest
  segment, which rests on the model alone (interface specification,
  section 4.1).
* The patched bench reads `IRQ_STATUS` with fixed AXI4-Lite timing, in
  the `axil` and `reset_alone` runs only (`tb/README.rst`).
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

It runs the bench with its coverage and mutants, the same for release
2.1's patched copy, the model's self-check, the test-case regeneration of
both copies, the control unit bench, the layout flow through detailed
placement (spare cells and chains included) with its timing and floorplan
checks, the equivalence proofs of that flow's netlists against the RTL,
the early sign-off of the placed design, and the self-tests of the
project's checks. `make signoff` rebuilds release 2.0 to a routed GDS and
the hand-off views (`make gds views`, into `build/hsd/` and
`build/hsd/views/`), runs the whole sign-off with the project's own
checks, then builds release 2.1 on that layout (`make eco-layout
eco-views`, into `build/eco2/`) and signs it off the same way with
`signoff/hsd_eco2.toml`; `make signoff RELEASE=1` applies the release
bars. From a fresh clone the whole of `make signoff RELEASE=1` took
110.8 minutes (run `release_2_1`). `make timing-table` and `make
eco-timing-table` set the flow's worst paths beside the last sign-off
run's on either layout, and `make equivalence-release` proves the RTL
against release 1.1's; they run outside `make signoff`. The hand-off
views and what each holds are listed in `doc/integration.rst`, section 1,
and `make check-views` and `make eco-check-views` check them as they are
handed off.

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
| `eco/` | Release 2.1's change as patches against the head's files |
| `runs/` | Run table, run records, the layout picture and the placement and congestion pictures |
| `tools/` | Command lines and scripts of the team's tools |
