# Minnesotaite-HSD

`hsd_top` is a hard macro that decodes CCSDS 123.0-B-2 hyperspectral images
compressed with the hybrid entropy coder, bit-exact against the project's
model. It is built in IHP SG13G2 for a 117.5 MHz core clock, with seven SRAM
macros, and handed to chip integration as GDS, LEF, Liberty, netlist, SPEF
and SDC. The chip's DMA engine runs it in two passes: pass 1 decodes a
compressed segment, read last word first, into mapped residuals, and pass 2
reconstructs the samples in three prediction lanes.

![Routed layout of hsd_top](runs/layout.png)

## Release 1.1

**Release 1.1 is commit `9bdfda1`, signed off by run `release_1_1`**. It is
release 1.0 with one read-only register added, `ERROR_WORD` at 0x34, which
gives the word at which a pass 1 stopped on an error (interface
specification, section 4.1). The change was made as a functional ECO on
release 1.0's routed database, which stays frozen and is the base that
release 1.1 is built on: the RTL, bench, model and cases of the change
are patches in `eco/`, and `make` rebuilds release 1.0 unchanged and then
ECO 1 on top of it (`runs/eco1.rst`). Every cell of release 1.0 stays in
its place; 847 cells were added and 207 dead cells removed.

A fresh clone of that commit, through `make signoff RELEASE=1`, gave
SIGNOFF PASS under the release bars for both configurations, `hsd`
(release 1.0) and `hsd_eco1` (release 1.1), and the project's own checks
passed on both layouts (`runs/release_1_1.rst`). Release 1.1's hand-off
views are built by `make eco-views` into `build/eco1/views/`; what they
change at the block's edge is listed in `doc/integration.rst`, section 11.

The table below gives each target against release 1.1's figures, from the
sign-off command's run on the ECO's layout and the project checks of
`make eco-signoff`.

| Target | Specification | Release 1.1 | Run, commit |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 250 ps setup uncertainty | 8.51 ns, slack >= 0 | +0.198 ns (release 1.0: +0.197) | `release_1_1`, `9bdfda1` |
| Hold, fast corner, 50 ps uncertainty | slack >= 0 | +0.052 ns, the frozen scan input path of release 1.0 | `release_1_1`, `9bdfda1` |
| Register clock | 17.02 ns, synchronous, 100 ps pin skew allowed | crossings keep 0.153 ns of hold at the fast corner beyond the skew, and 0.555 ns at the slow one | `make eco-signoff` in `release_1_1`, `9bdfda1` |
| Stream, AXI4-Lite and interrupt budgets | 3.4 ns and 7.7 ns outside | sdc, constrained and clocks pass | `release_1_1`, `9bdfda1` |
| Modes | func, shift at 25 MHz | both timed at three corners; all 8 chains shift (chain 0 942 flops, chain 7 276) | `release_1_1`, `9bdfda1` |
| Outline | die at most 3,914,000 um2, locked | unchanged: 3,913,490 um2; 55.9% utilization | `release_1_1`, `9bdfda1` |
| Frozen layout of release 1.0 | placement, pins, pin order, outline, clock tree kept | 0 cells moved or resized; 847 added (at most 900), 207 removed, 1,692 nets rerouted (at most 1,800), each exception named | `release_1_1`, `9bdfda1` |
| Static IR drop | 3% per rail | 0.029%, ideal supplies on the TopMetal1 pins | `release_1_1`, `9bdfda1` |
| Cells | size check at 99,000 logic cells | 96,704 logic cells | `release_1_1`, `9bdfda1` |
| Throughput | <= 6,030 and <= 1,005 cycles | 6,000 and 1,000 | `release_1_1`, `9bdfda1` |
| Bench, coverage, mutants | 12 runs, 90% lines and branches, 85% and 70% of mutants | 12 of 12 pass; 97.6% and 95.6%; 29 of 30 and 17 of 20 | `release_1_1`, `9bdfda1` |
| DRC and LVS, IHP decks | no marker | DRC 0 violations (without the extra and density rules); LVS passes | `release_1_1`, `9bdfda1` |
| Power, workload at the typical corner | reported | 52.75 mW | `release_1_1`, `9bdfda1` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all built into `build/eco1/views/`; `make eco-check-views` passes | `release_1_1`, `9bdfda1` |

## Release 1.0, the base

**Release 1.0 is commit `9e6cc62`, signed off by run `release_1_0`**: a
fresh clone of that commit with an empty build folder, through `make
signoff RELEASE=1`, gave `SIGNOFF PASS hsd: 30 passed` under the sign-off
command's release bars, which allow nothing open, and the project's own
checks of `make signoff` passed: scan shift through all eight chains,
control outputs known after reset, utilization, the history file,
crossings and the hand-off views (`runs/release_1_0.rst`). The commits
after it add only its run record and documents; nothing that make builds
from has changed.

The hand-off views are built by `make views` into `build/hsd/views/`: GDS
with the seven SRAMs merged, the LEF abstract with antenna figures, the
netlist, Liberty and SPEF for the slow and the fast corner, and a
standing-alone SDC for each of the modes `func` and `shift`.
`doc/integration.rst` lists each with its corner and command, and gives
what the chip must do with them.

The table below gives each target of the specification against the
release run's figure. The run judged the same layout, byte for byte, as
run `signoff_closure` (`runs/signoff_closure.rst`), whose record gives the
history file by class, the margins and the floorplan pictures.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 250 ps setup uncertainty | 8.51 ns, slack >= 0 | +0.197 ns | `release_1_0`, `9e6cc62` |
| Hold, fast corner, 50 ps uncertainty | slack >= 0 | +0.051 ns, a scan input into its chain's first flop (shift mode the same) | `release_1_0`, `9e6cc62` |
| Register clock | 17.02 ns, synchronous, 100 ps pin skew allowed | crossings keep 0.120 ns of hold at the fast corner beyond the skew, and 0.469 ns at the slow one | `make signoff` project checks of `release_1_0`, `9e6cc62` |
| Stream port budgets (DMA) | 3.4 ns outside | sdc, constrained and clocks pass | `release_1_0`, `9e6cc62` |
| AXI4-Lite and interrupt budgets | 7.7 ns outside | sdc, constrained and clocks pass | `release_1_0`, `9e6cc62` |
| Modes | func, shift at 25 MHz | both timed at three corners; all 8 chains shift in the final netlist | `release_1_0`, `9e6cc62` |
| Outline | 1.4:1 at 56% utilization; die at most 3,914,000 um2 (locked at RTL freeze) | 2,340.8 x 1,671.9 um (1.400:1), 3,913,490 um2; 54.8% placed, 55.6% final | `release_1_0`, `9e6cc62` |
| Signal layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | routing passes, 0 router violations | `release_1_0`, `9e6cc62` |
| Static IR drop | 3% per rail | 0.029% on VDD, 0.028% on VSS, with ideal supplies on the TopMetal1 pins | `release_1_0`, `9e6cc62` |
| Cells | 33,000 planned, size check at 99,000 logic cells | 95,524 logic cells at LANES = 3 | `release_1_0`, `9e6cc62` |
| SRAM macros | 7 | 7 | `release_1_0`, `9e6cc62` |
| History file | area and read-path slack reported | 2,867 cells, 49,060 um2: 456 storage flops, 999 write-mux and 707 read-mux cells, 15 shared, 690 buffers on its nets; read paths +5.608 ns to the lanes and +5.385 ns to the carry gather at the slow corner | `make signoff` project checks of `release_1_0`, `9e6cc62` |
| Pass 2 throughput (`lane_cycles_per_ksample`) | <= 6,030 | 6,000 | bench `test=workload` in `release_1_0`, `9e6cc62` |
| Pass 1 throughput (`decode_cycles_per_kresidual`) | <= 1,005 | 1,000 | bench `test=workload` in `release_1_0`, `9e6cc62` |
| Bench, coverage, mutants | 12 runs pass, 90% lines and branches, 85% and 70% of mutants | 12 of 12 pass; 97.0% of lines and 95.0% of branches; 29 of 30 and 17 of 20 mutants caught | `release_1_0`, `9e6cc62` |
| DRC and LVS, IHP decks | no marker | DRC 0 violations (590 rules, without the extra and density rules); LVS passes | `release_1_0`, `9e6cc62` |
| Power, workload at the typical corner | reported | 52.15 mW (`test=workload`, typical corner) | `release_1_0`, `9e6cc62` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all nine files built; SDCs stand alone with the budgets; abstract gate areas match the netlist | `make check-views` in `release_1_0`, `9e6cc62` |

## What is closed and what is open

RTL freeze is declared at commit `54c35fe`, and the outline that it fixes
is given in `runs/rtl_freeze.rst`. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

Closed: every target of both tables, under the release bars. Nothing is
open: there is no `signoff/pending`. Four mutants survive and
are listed with their reasons in `tb/README.rst` (section 4.1). The size
check passes with 95,524 logic cells since each lane shares one product
array and three weight updaters between two stages
(`runs/lane_sharing.rst`), the third attempt at the size target.

The DRC of sign-off runs without the kit's extra rules and without the
density rules, as sign-off does for a design of over 10,000 cells. The
static IR drop is taken with ideal supplies on the block's TopMetal1 pin
shapes, so the chip's own grid drop comes on top. The SRAM macros are
black boxes to DRC and LVS. The kit's antenna deck, changed to count a
diode only from the layer at which it joins the net, found no marker on
release 1.1's GDS (`make eco-antenna-strict`, `runs/antenna_strict.rst`);
it runs outside `make signoff`. The flow repairs hold with both corners
loaded, which reads the scan input paths about 43 ps more hopeful than
sign-off does; on this layout its 0.05 ns margin left +0.051 ns at
sign-off (`runs/signoff_closure.rst`, section 5); the next layout change
must mend that. The chip-level checks that the block's run cannot make
(the skew of the two clock pins, the reset assertion from the pads, scan
shift at the chip) are listed in `doc/integration.rst`, section 9.

Listed for release 1.1 and not mended: `ID` reads the same in both
releases, so a host cannot tell them apart, and a 0 at 0x34 with
`STATUS.ERROR` set means release 1.0 or the wrap of the position at the
largest segment (interface specification, section 4.1). The new flops
were put into chains 0 and 7, which are now 942 and 276 flops long against
873. One rule of the position (a residual over 65,535 whose rescale bit
lies beyond the segment or in a faulty beat) was reached by no test in run
`release_1_1`. Two cases added after that run, with the RTL unchanged,
reach it, and the bench reads the model's CODEWORD and position from both
(interface specification, section 4.1). The flow's hopeful hold reading
of the scan inputs stays as in release 1.0.

The floorplan is drawn by unit in `runs/placement.png`, and the global
route's use of the tracks in `runs/congestion.png`
(`runs/signoff_closure.rst`, section 6).

## Running it

The project needs the machine's sign-off command `signoff`, Verilator, Yosys,
OpenROAD, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. The team's
own tools for synthesis, layout, simulation and equivalence, with their
versions and the step that each one runs, are listed in `tools/README.rst`.

The test command, which CI runs through `.ci/run`, is

    make test

It runs the bench with its coverage and mutants, the model's self-check, the
test-case regeneration, the control unit bench, the layout flow through
detailed placement with its timing and floorplan checks, the equivalence
proofs of that flow's netlists against the RTL, the early sign-off of the
placed design, the self-tests of the project's checks (the strict antenna
deck's among them), and for ECO 1 the patches, the regeneration of its cases
and its bench with coverage and mutants. `make signoff` rebuilds the level
to a routed GDS and the hand-off views (`make gds views`, into `build/hsd/`
and `build/hsd/views/`), builds ECO 1 on that routed database
(`build/eco1/`), and runs the whole sign-off on both with the project's own
checks; `make signoff RELEASE=1` applies the release bars. From a fresh
clone the whole of `make signoff RELEASE=1` took 103 minutes, about 74 of them in the two sign-off runs (run
`release_1_1`). The hand-off views and what each holds
are listed in `doc/integration.rst`, section 1, and `make check-views`
checks them as they are handed off.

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
| `eco/` | Patches of ECO 1 (release 1.1) against the frozen files |
| `tools/` | Command lines and scripts of the team's tools |
