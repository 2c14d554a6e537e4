.. ============================================================================
.. eco1.rst   ECO 1: ERROR_WORD on the routed database of release 1.0
.. ============================================================================

=========
ECO 1
=========

1 Change and method
===================

ECO 1 adds the read-only register ``ERROR_WORD`` at 0x34 (interface
specification, section 4.1) to release 1.0, whose routed database stays
frozen. The change is held in ``eco/`` as patches against the frozen files.
The decoder loads its word count and a step of -2 to +1, from its
registered count, buffer flag and fill, in the first drain cycle. The
control unit copies both at the end of pass 1, and the register bank loads
them with ``WORDS_READ`` and adds them in its read path, which has a whole
``reg_clk`` period.

The stage ``make eco-layout`` (``flow/eco1.tcl``) starts from release 1.0's
``final.odb`` and its extracted parasitics. ``scripts/eco_cones.py`` first
compares the patched netlist with the routed database by register name and
plans the cones to copy. The stage then does the following:

* copies the cones and places their cells beside their logic, with every
  frozen cell locked;
* makes the new flops scan flops and puts them into a chain of their own
  clock;
* repairs timing on the new and changed nets;
* sweeps the gates left dead;
* routes incrementally, checks antennas and fills.

It took about 4 minutes at 8 threads, and its result repeats byte for
byte: two runs in different build folders wrote the same ``final.def``.
The figures below are those of the stage on commit ``64a1022`` in
``build/eco1``, and of the sign-off command on that layout (section 5).

2 Plan before the trial
=======================

The patched RTL was synthesized with the frozen script and settings:
99,474 cells and 6,451 registers, against 98,160 and 6,347 for release
1.0. Most of the difference lies in logic that synthesis mapped anew and
that the ECO does not take. The plan (``build/eco1/plan.rpt``) gives:

* 103 added registers: ``error_word`` and ``error_step`` in the decoder,
  the control unit and the register bank, and the decoder's
  ``position_taken``;
* 32 changed registers, ``u_regbank.read_data[31:0]``, whose input cone
  is the register bank's read multiplexer;
* 649 cone cells to copy (6,109 um2), 172 of them ``a22oi`` of the read
  multiplexer;
* 2 table bits that the patched synthesis kept as registers and the
  frozen one dropped, left out (they only hold their reset value).

The frozen nets that gain loads were listed before the trial, by driver.
In the decoder they are ``words_read[31:0]``, ``fill[7:0]``,
``state[3:0]``, ``error_cause[1:0]``, ``buffer_valid`` and ``done``. In the
control unit they are ``source_clear`` and ``decode_start``. In the
register bank they are every readable register's outputs, into the new
read multiplexer, and ``s_axil_araddr[7:2]`` with ``s_axil_arvalid``. None
of the decoder's nets is loaded by the failure signal: the loop from the
bit window into ``error_cause`` gains no load.

3 Cells
=======

The ECO's cells against release 1.0's database are listed below, by
class, from the two DEFs; the sign-off command's frozen check counted the
same 847 added, 207 removed and none moved or resized.

==================================  =====  =========  ==============================
Class                               Cells  Area       Reason
                                           (um2)
==================================  =====  =========  ==============================
Copied cone cells                   649    6,109      Read multiplexer, position
                                                      step, enables
Added registers (scan flops)        103    6,541      The patch's registers
Repair buffers, fanout and slew     50     728        The new reset and enable
                                                      loads on frozen nets, and new
                                                      nets of high fanout
Hold cells (``buf_1``)              25     181        Frozen crossings from the
                                                      control unit into the register
                                                      bank, repaired to 0.1 ns
New clock leaves (``inv_4``)        20     218        Registers beyond 50 um of a
                                                      leaf with room
Antenna diodes                      0      0          None needed
**Added**                           847    13,777
**Removed** (dead)                  207    1,931      The old read multiplexer
Moved or resized frozen cells       0      0
==================================  =====  =========  ==============================

Utilization went from 55.6% to 55.9% (backend check of ``make
eco-signoff``), against the 56% limit. The sign-off command counted 1,692
rerouted nets. The configuration holds later runs to 900 added cells, no
moved cell and 1,800 rerouted nets.

The 25 hold cells sit on frozen paths from the control unit's
``words_read`` and ``error_cause`` copies and ``done_toggle`` into the
register bank. The new ``reg_clk`` sinks made those registers' clock
arrive later, and the paths, which kept 0.120 ns at the fast corner in
release 1.0, fell under the 0.1 ns that the crossing check asks. After the
repair the worst crossing keeps 0.153 ns.

The trials before this one found four faults, each mended in the stage or
the patch:

* The first RTL formed the position in the decoder. Synthesis maps its
  adder as a ripple chain, which missed setup by up to 1.4 ns once placed,
  and buffering it filled the room: up to 470 buffers, 17,800 um2 and 56.02%
  utilization. The register bank now forms the sum in its read path.
* A reset or tie net shared by many registers placed new cells at the
  die's centre. Only partners with four pins or fewer now place a cell.
* New registers took clock leaves up to 235 um away, and a new leaf copied
  from a one-sink ``inv_1``. Both broke the 150 ps clock slew limit at
  sign-off (263 ps, then 177 ps). Leaves are now taken within 50 um of the
  legal place, and a new leaf is an ``inv_4`` on the nearest parent with
  room; its worst sink slew is 0.095 ns at the slow corner.
* Setup repair with placement estimates on every net buffered frozen lane
  paths (473 buffers). The frozen nets now keep their extracted
  parasitics.

4 Timing before and after
=========================

The table below gives the worst slack of each kind, as the flow reads it
with release 1.0's parasitics for the frozen nets (start) and with the
ECO's own extraction (after), both corners loaded.

=====================================  ======  ======  =========
Path                                   Corner  Start   After
                                               (ns)    (ns)
=====================================  ======  ======  =========
Setup, worst                           slow    +0.136  +0.138
Setup, bit window loop (``window`` to  slow    +0.136  +0.138
``error_cause``)
Setup into the decoder's new           slow    --      +2.290
registers (``state`` to
``error_step``)
Setup into the control unit's new      slow    --      +3.772
registers
Setup into the register bank's new     slow    --      +6.305
registers (from the control unit)
Setup into ``read_data`` through the   slow    --      +2.160
sum (``error_step`` to ``read_data``,
``reg_clk``)
Hold, worst                            slow    +0.261  +0.265
Hold, worst                            fast    +0.094  +0.094
Crossing hold, ``clk`` to ``reg_clk``  fast    +0.120  +0.153
=====================================  ======  ======  =========

Hold into the new registers is +0.167 ns at the fast corner at its worst,
on the scan path out of the decoder's ``error_word[31]``.

The worst setup path of the block stays the bit window loop. The worst
hold path is the frozen scan input path ``scan_in[3]`` to
``prediction_carry[12]/SCD``, which the patch does not touch. The ECO stage
reads it at +0.094 ns, since its constraints were read once, on the start
database. Read afresh with both corners loaded, it is +0.036 ns: the port
budgets count from the register nearest the clock's mean arrival, and the
new clock sinks moved that choice to a register whose fast-corner arrival
is earlier. This is the flow's known hopeful reading of the scan inputs
(run ``signoff_closure``, section 5), which the ECO does not mend. The
sign-off command, which picks the reference register for each corner on
its own, read the same path at +0.052 ns (section 5).

5 Sign-off
==========

The sign-off command with ``signoff/hsd_eco1.toml`` on this layout gave
setup +0.198 ns at the slow corner and hold +0.052 ns at the fast corner,
against +0.197 and +0.0515 ns for release 1.0, and passed the checks
frozen, clocks, electrical, slack and routing (``--only``). The whole run
with the release bars is recorded in ``runs/release_1_1.rst``.

The worst slack of the functional mode at each of the sign-off command's
corners is listed below, before (release 1.0) and after (release 1.1),
from the ``report.json`` of both configurations in run ``release_1_1``.

======================  ===========  ===========  ===========  ===========
Corner                  Setup 1.0    Setup 1.1    Hold 1.0     Hold 1.1
                        (ns)         (ns)         (ns)         (ns)
======================  ===========  ===========  ===========  ===========
slow, 1.08 V, 125 C     +0.1968      +0.1980      +0.2318      +0.2335
typical, 1.20 V, 25 C   +2.2660      +2.2647      +0.1198      +0.1208
fast, 1.32 V, -40 C     +3.1836      +3.1827      +0.0515      +0.0521
======================  ===========  ===========  ===========  ===========

In the shift mode the worst setup slack went from +21.824 to +21.490 ns
at the slow corner; the hold figures are those of the functional mode.

6 Placement
===========

``runs/eco1_placement.png`` (``make eco-picture``) draws release 1.1's
placement by unit, faded, with the 847 cells that release 1.0 lacks in
black. Most stand in the register bank's region at the north-west corner,
beside the AXI4-Lite pins: the read multiplexer, the register bank's and
the control unit's new flops and their hold cells. A smaller group lies in
the decoder's region to the west, and single cells (clock leaves, hold
cells of chain 0) lie along the north.

7 Not done
==========

* No frozen cell was resized or moved. The frozen paths whose slack the ECO
  reduced were the crossings into the register bank, repaired with hold
  cells; the bit window loop gained 0.002 ns and was left as it is.
* The flow's hopeful hold reading of the scan inputs stays, as listed for
  the next full layout change.
* Scan chain 0 took all 69 new ``clk`` flops and is now 942 flops long
  against 873 for chains 1 to 5; the chains were not balanced again.
