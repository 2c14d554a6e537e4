# Minnesotaite-HSD

`hsd_top` is a hard macro that decodes CCSDS 123.0-B-2 hyperspectral images
compressed with the hybrid entropy coder, bit-exact against the project's
model. It is built in IHP SG13G2 for a 117.5 MHz core clock, with seven SRAM
macros, and handed to chip integration as GDS, LEF, Liberty, netlist, SPEF
and SDC. The chip's DMA engine runs it in two passes: pass 1 decodes a
compressed segment, read last word first, into mapped residuals, and pass 2
reconstructs the samples in three prediction lanes.

![Routed layout of hsd_top, release 4.0](runs/layout.png)

## Release 4.0

Release 4.0 is a new layout from synthesis of release 3.0's function,
aimed at a die 2% smaller. `ID` reads 0x4853_4405, and the SRAM wrappers'
read flags and the lanes' half-select copies, terms of the unit gates'
enables, now take the core reset, so every clock gate's latch is known
after reset (design review, J1). The layout flow repairs the placement
once it has settled: global placement keeps no repair, the design rules
are repaired once after it, setup repair gives its spare slack back as
area, each repairing stage keeps a margin set from its own wire reading
against the corner's extraction (specification, section 9.1), the SRAM
pins share tie cells, and the lanes' regions are placed from the SRAMs'
edges. The clock ECO's trim now buffers an early leaf at its sinks' pins.
The area work and its trials are in `runs/area_work.rst`.

**Release 4.0 is not signed off.** From a fresh clone of commit
`aadcab9`, `make signoff RELEASE=1` (run `release_4_0`, 56.6
minutes) gave `SIGNOFF FAIL hsd (not signed off): 28 passed; failed: drc, goals,
record`. The record check failed only because that commit still held the
run table of an earlier candidate layout (one figure, the count of
excepted endpoints, 2,384 against 2,360); the rows of release 4.0's
layout were committed after it. Every other check of the sign-off command
but the DRC and the die goal passed, and so did the project's checks. The die is 3,881,414 um2, 0.47% under release 3.0's and 1.6%
over the goal of 3,822,000 um2: the repairs' buffers moved between
classes when the early placement stopped keeping them, so the final cells
came out at 1,377,774 to 1,402,887 um2 in the trials against 1,352,130 um2
at most for that die, and the smaller cores also overflowed the global
route beside the SRAM channels. The DRC found two Metal2 spacing markers
at the accumulator SRAM's south edge, which the router's own check did
not report, and the proof of the RTL against release 3.0's gave no
verdict. These stand in `signoff/pending` with their causes. The record of the
run is `runs/release_4_0.rst`.

The table below gives each target of release 4.0 against the figures of
run `release_4_0` on commit `aadcab9`, with release 3.0's beside them
(run `release_3_0` on commit `d1d4e64`).

| Target | Specification | Release 4.0 | Release 3.0 |
|---|---|---|---|
| Die | at most 3,822,000 um2 (goal `die_area_um2`), 1.4:1 | 3,881,414 um2, 2,332.16 x 1,664.30 um (0.47% smaller than 3.0), **missed, open** | 3,899,865 um2 |
| Final utilization | 55.5% to 56.0% | 55.97% | 55.84% |
| Standard-cell area by class | every class given, the sum lower | 1,384,485 um2 (`runs/area_work.rst` and the release record) | 1,389,689 um2 |
| Power, workload, typical corner | at most 29 mW (goal `power_mw`) | 28.72 mW (goal met) | 28.53 mW |
| Core clock, slow corner, 5% OCV, 250 ps setup uncertainty | 8.51 ns, slack >= 0 | +0.075 ns | +0.124 ns |
| Hold, fast corner, 50 ps uncertainty | slack >= 0 | +0.082 ns | +0.092 ns |
| Clock skew on `clk`, rising, all sinks, slow corner | at most 0.155 ns | 0.137 ns (0.162 ns at the fast corner), after the clock ECO's trim to 0.125 ns | 0.144 ns |
| Register clock crossings, beyond the 100 ps pin skew | >= 0 at both corners | 0.139 ns of hold at the fast corner, 0.600 ns at the slow one (flow's final report) | 0.126 and 0.520 ns |
| Throughput | <= 6,030 and <= 1,005 cycles | 6,000 and 1,000 | 6,000 and 1,000 |
| Function | release 3.0's, `ID` 0x4853_4405 | `ID` 0x4853_4405; the proof against release 3.0's RTL with both gates read open gave no verdict, **open** | `ID` 0x4853_4404 |
| Gate latches and control outputs after reset | known in the four-state simulation | 13 control outputs and 806 gate latches known for 64 cycles (`make control-sim`) | two latches unknown until the first start |
| Bench, coverage, mutants on the locked bench | 12 runs, 90% lines and branches, 85% and 70% of mutants | 12 of 12 pass with 6,000 and 1,000 cycles; coverage passes; 27 of 30 and 17 of 20, the same six survivors | 12 of 12; 97.6% and 95.7%; 27 of 30 and 17 of 20 |
| History file | flops and muxes, no latch; area and read slack reported | 2,787 cells, 48,426 um2; read paths +5.879 ns (lanes) and +4.676 ns (gather) | 2,778 cells, 48,414 um2 |
| Static IR drop | 3% per rail | 0.041% (0.49 mV) | 0.030% |
| DRC and LVS, IHP decks | no marker | DRC **2 markers of M2.b, open**; LVS passes | DRC 0 violations; LVS passes |
| Global route before detailed routing | no overflow | 0 gcell edges | 0 |
| Scan | 8 chains, gates open in shift | chains of 883 x 3, 882 x 4 and 276 flops; all 8 shift through the gates (`make scan-sim`) | 883 x 2, 882 x 5, 276 |
| Spare cells | a group within about 200 um of every cell | 70 groups, 700 cells; largest distance 176.2 um | 70 groups; 183.2 um |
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
from a fresh clone as it was signed off.

| Release | Commit | Run | Record | Content |
|---|---|---|---|---|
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

Closed under run `release_4_0` on commit `aadcab9`: every check of the
sign-off command but the die goal and the DRC, among them timing at every corner and
mode, the power goal (28.72 mW against 29 mW) and LVS; and the
project's checks of the final utilization, the skew of `clk`, the
crossings, the history
file's structure, area and read slack, the scan shift through every
chain, the control outputs and every gate latch after reset in the
four-state simulation (J1), and the hand-off views. The findings of the
review of release 4.0's plan (A1 to A9) and J1 are recorded with their
runs in `doc/design_review.rst`, section 7.

Open, in `signoff/pending` with their causes:

* The die goal: 3,881,414 um2 against 3,822,000 um2. Three kinds of
  attempt were made (repairs at their cause, margins from their measured
  gaps, routing reserves and placement targets, over 30 trials). The
  buffers that a stage stopped keeping came back in other classes (the
  rebuffer, design rule, rebuilt and synthesized logic of trial h2 sum to
  880,522 um2 against release 3.0's 880,963 um2), the final cells moved
  by 10,000 to 20,000 um2 between trials with small changes, and cores of
  4,774 to 4,795 sites overflowed the global route at the weight
  channel's mouth and carry SRAM 0's corner until the reserves came down.
* The DRC: two markers of rule M2.b (Metal2 space or notch, 0.21 um) at
  (704.8, 1516.1) um, at the accumulator SRAM's south edge. The router's
  own check reported none; they were found in the recording run, and the
  layout was not repaired in this release.
* The proof of the RTL against release 3.0's, both gates read open: five
  forms of it ended without a verdict (exit 2), none with a difference at
  a port (`tools/logs/equivalence_release.txt`). The RTL differs in `ID`
  and in the core reset of the seven read flags and twelve half-select
  copies. Each synthesized netlist is proved equal to its RTL (`make
  equivalence` and the sign-off command's `equiv`).

Observations and limits of what was run:

* The margins of detailed placement and the tree stage (-0.10 ns) were
  set from the gaps measured on release 3.0's layout, where the placement
  estimate read the worst endpoints 0.146 ns worse than the slow corner's
  extraction; on release 4.0's layout it reads them 0.106 ns better, so
  those margins lie under the gap measured there (release record, section
  4). The global route's (0.20 ns) and the timing ECO's (0.40 ns) margins
  cover their gaps on both layouts.
* The clock ECO evens the rising edges of `clk`; the falling edges spread
  over 0.178 ns at the slow corner. No register uses them. Its trim
  window is 0.125 ns, since the timing ECO and the hold repairs after it
  widened a 0.140 ns window to 0.158 ns on this deeper tree.
* Six mutants survive on the locked bench, within the bars, as listed in
  `tb/README.rst`, section 4.1.
* The kit's strict antenna deck was not run on release 4.0. The DRC runs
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
and `make equivalence-release` proves the RTL, with both releases' clock
gates read as open, against release 3.0's; they run outside `make
signoff`. `make control-sim` is the four-state simulation of the final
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
