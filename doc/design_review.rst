.. ============================================================================
.. design_review.rst   Findings against the architecture and their fixes
.. ============================================================================

==========================
HSD decoder: design review
==========================

The architecture of ``hsd_top`` was reviewed once before design work,
against the block's requirements alone. Concrete cases were worked through
it step by step: area and pins against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Findings R1 to R10 come from that review. Findings S1 to S5 come
from a second reading of the architecture, in which nothing was run. The
lane stages that share one product array and three weight updaters
(section 4.2) changed the architecture after the first layout, and were
reviewed the same way against the requirements and the changed
specification. Findings T1 to T3 come from that review. Findings H1 to H5
come from a reading of the signed-off layout of the frozen RTL and of its
hand-off views against what chip integration needs. Findings E1 to E12
come from the review of ECO 1 on release 1.0 (section 3). Findings H6 to
H8 come from the reading of the signed-off layout in run
``signoff_closure`` and were left for the next full layout, which release
2.0 is. Findings N1 to N5 come from the review of the plan of release 2.0,
and N6 to N12 were found while it was laid out (section 4). Findings F1 to
F6, H9, H10 and G1 to G6 belong to release 2.1, a metal-only ECO on release
2.0's layout (section 5). Findings P1 to P4 come from the review of the
plan of release 3.0, which gates the clocks, and H11 and I1 from a reading
of release 2.1's landed records (section 6). Findings A1 to A9 come from
the review of the plan of release 4.0, which recovers area, and J1 from a
reading of release 3.0's records (section 7). Findings K1 to K10 belong to
release 4.1, which mends two faults of release 4.0's RTL (section 8).
Findings L1 to L6 come from the review of release 4.2's gates and outline
(section 9). No requirement was eased.

1 Findings
==========

Each finding is listed below with its failing case, its severity, the fix
and the check that exercises it. A test is a run of the testbench
``tb/hsd_tb.sv`` by its ``+test`` name, and a run is named by its record in
``runs/``. Sections are those of "HSD decoder: specification" unless the
interface specification is named. Every fix is part of the specification
and of the RTL, and every test named passes on the RTL of commit
``7959e51`` (sign-off bench check, twelve runs).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - At gamma* = 11 and m = 0 with a noisy band, the accumulator needs
       2 + D + gamma* = 29 bits and the counter 11, 40 in all. A 32-bit word
       cuts the accumulator at the next band change, and the decode loses
       sync. Any gamma* of 8 or more can overflow.
     - Serious
     - The 256x32 SRAM holds the accumulator alone. The counter depends
       only on t, is equal in every band and is kept once in a register
       (section 4.4).
     - test=entropy (``gamma11``, ``gamma4``)
   * - R2
     - At Nz = 3, LANES = 3 and Nx = 512, lane 0's last weight update of
       band 0 lands in cycle 3071, and its first product of line 1 needs
       the weights read by that cycle, so line 1 runs on unwritten words.
     - Serious
     - A lane whose next band is its own band keeps its weights in its
       registers and skips the weight store (section 3.4).
     - test=few_bands
   * - R3
     - At Nz = 6 and Nx = 2, lane 0 would start group 1 in cycle 12, but
       lane 2 writes band 2 of pixel 0 only in cycle 17, and the carry round
       trip returns it at about cycle 25. At Nx = 4 the carry write and
       read meet on one word of a two-port macro. At four lanes and Nx = 1
       the weight store would need 8 single-port accesses in 6 cycles.
     - Serious
     - Lane 0 holds a group's start until the carry word of its first pixel
       is written. The cost, (5 - Nx) x 6 cycles a group at three lanes, is
       stated in section 3.3.
     - test=short_lines
   * - R4
     - After one START both ends of its toggle are 1. A core reset alone
       clears the core's end, and after the release the core sees 1 against
       0 and starts a pass that was not requested. A register reset alone
       after a finished pass raises DONE and ``irq`` during the next pass.
     - Serious
     - Either reset clears both ends of every toggle pair, and a START
       written while the core is in reset is refused with
       ``STATUS.REFUSED`` (section 6.2).
     - test=reset_alone, test=reset_min
   * - R5
     - At m = 2 with first samples of 1000 and 1003 in bands 0 and 1
       (delta = 6), band 1 is predicted from band 0's first sample and
       coded without quantization. The history file held only differences,
       and stage 5 applied m, giving 1015 for 1003.
     - Serious
     - At t = 0 the lane writes 4 s'' into the history file and the carry
       word with the local sum taken as 0, stage 5 uses m = 0, and the
       weights start at t = 1 (sections 2.3 and 4.2).
     - test=near_lossless (``first_sample``, ``nl_m2``, ``nl_m31``)
   * - R6
     - The bin limit needs (shat + m) / (2m + 1) inside the loop. A
       reciprocal product takes about 5.0 ns, and stage 5 summed to 10.7 ns
       with OCV and uncertainty against 8.51 ns, while stages 3 and 4 held
       about 2.3 and 3 ns.
     - Serious
     - The former stages 3 and 4 are merged, the bin limit has a stage of
       its own, and the residual's products are formed before the loop
       (section 4.2).
     - Placed trial at the slow corner, worst path of each lane stage
   * - R7
     - Recounted, a lane needs at least 10,000 cells (six products, two
       reciprocal products, six weight updates, about 530 flops). Two lanes
       come to about 41,000 cells and three to about 51,000, against
       33,000. Two lanes would also leave six macros instead of seven.
     - Serious
     - The specification states the shortfall. LANES is set to 3 or 4 by
       the first synthesis, and the measured count replaces the estimate
       and sizes the outline (section 10).
     - First synthesis at LANES 2, 3 and 4
   * - R8
     - A scan flop adds 16.3 um2, about 73,500 um2 for 4,500 flops, which
       moves the utilization of an outline sized before scan insertion from
       56% to about 59%.
     - Minor
     - The outline is sized from the placed area after scan insertion, with
       an allowance for the clock tree and the hold cells (section 8.1).
     - Outline from the placed area after scan
   * - R9
     - The SRAMs' address and data hold is 0.92 to 1.07 ns at the slow
       corner against about 0.35 ns of launch delay, so each of about 400
       inputs needs one or two delay cells that the budget left out.
     - Minor
     - The budget and the size estimate count the delay cells at both
       corners (sections 9 and 10).
     - Placed trial at the slow corner, worst path of each lane stage
       (SRAM capture and hold)
   * - R10
     - A ``tlast`` before the last residual leaves the decoder waiting on
       ``s_code_`` forever, and residuals that end before ``tlast`` leave
       the DMA engine waiting, with no error and no interrupt.
     - Minor
     - The host programs the segment length. A mismatch or a bad codeword
       stops the pass with an error status and ``irq``, and the rest of the
       segment is drained (section 7).
     - test=segment_errors
   * - S1
     - After an odd number of starts, ``reg_rst_n`` falls just before a
       ``clk`` edge. The register-side toggle clears at once while the core
       still samples the register reset as inactive, so the core sees a
       start. The same tears a configuration copy, and ``rst_n`` alone can
       raise a false completion. Zero-delay simulation and static timing do
       not show it.
     - Serious
     - The assertion of each reset is registered in its own clock, and that
       timed level blocks every crossing in front of its first capture flop
       one cycle before the source flops are cleared. The minimum reset
       lengths include it (section 6.2).
     - test=reset_min, with the assertion swept over every cycle around a
       START and a pass end, and test=reset_alone
   * - S2
     - At Nz = 3 and Nx = 511 there is one band group. The line store can
       accept line 1's representatives during line 0, although they are
       line 0's own outputs and not yet in DRAM. A DMA engine that waits
       for the whole line meets lane 0 waiting at line 1 while lanes 1 and
       2 still owe pixels, and the line's 1,533 samples leave half an
       output beat.
     - Serious
     - The DMA engine sends a representative only after storing it (the
       interface specification, section 3.4). The last beat of each line
       leaves without a partner, and the other lanes finish their line while
       lane 0 waits (section 3.4).
     - test=few_bands (``nz3`` with the ordering rule), test=random_flow
   * - S3
     - A low-entropy escape value is not at the window head. It lies behind
       the codeword, at an offset equal to the codeword's length, so a
       decoder that reads only the head needs a second cycle for each
       escape, against the bound of one residual a cycle.
     - Serious
     - The escape value is decoded speculatively at the length of each
       table's head codeword, counted in the loop's timing and the window's
       maximum shift (section 4.4). An escape-rich segment is measured.
     - test=entropy (``escapes``, ``FIGURE escape_cycles_per_kresidual``)
   * - S4
     - The crossing assumed no skew between the two clock pins. At chip
       level a skew of 100 ps can break register-to-core hold, and the
       opposite skew core-to-register hold, inside the macro where the
       chip's port budgets do not reach.
     - Serious
     - The integration notes state a maximum skew of ``reg_clk`` against
       ``clk`` at the pins (+/-100 ps), checked at chip level at both
       corners. The block's paths between the two clocks are timed with
       that skew added to their setup and hold uncertainty (section 6.1).
     - Sign-off timing of the crossing paths, in the placed trial and later
       at routed sign-off
   * - S5
     - At m = 31, with the band before at 1000 and the first sample at
       1050, the standard gives theta = 1000 and delta = 100. A bin limit
       formed with m in stage 4 gives theta = 16 and reconstructs 1084. An
       encoder and a model written from the same description share the
       error.
     - Serious
     - Stage 4 also uses m = 0 at t = 0 (section 2.3). The first-sample
       test takes its expected values directly from the standard.
     - test=near_lossless (``first_sample``)
   * - T1
     - Nz = 4 at three lanes and Nx = 8, two groups a line. Lane 1 writes
       band 1's weights in cycle 54 and is idle in group 1. Read as "a load
       for the next band overwrites the registers in the cycle of the
       write", its load of band 1 for line y+1 would have been read before
       the write, and stage 2 of that line would use weights one line old.
     - Serious
     - The specification gives the read of the next band's weights two
       cycles before its first sample enters stage 1, and the load at the
       end of that stage 1. An idle lane's next band is its own band on the
       next line, read at that line's start, long after the write (section
       4.2).
     - Pass 2 unit testbench cases ``nx40_nz4``, ``nx1_nz4``, ``nx3_nz5``
       and ``nx64_nz7``, and test=short_lines (Nz = 7), at three and four
       lanes
   * - T2
     - Nx = 1 with Nz above LANES, so line 0 holds only t = 0. If the
       delayed spectral update took its enable or its initial values from
       the sample then in stage 1, the line-end write would store the
       initial spectral weights stepped by the next sample's error.
     - Minor
     - The finished sample's t of 1 or more is held with its error sign
       and rho. A sample at t = 0 sets all six weights in stage 6, no
       spectral update follows it, and the line-end write takes the
       registers (section 4.2).
     - Pass 2 unit testbench cases ``nx1_nz4`` and ``nx1_nz9``, and
       test=short_lines (``short_nx1``)
   * - T3
     - Stage 3 now holds three Booth products reduced with stage 2's pair,
       the 40-bit addition and the clipping. With one half select driving
       about 600 mux selects across the lanes, synthesis estimated
       -0.42 ns, and the size section still gave the six-product counts.
     - Minor
     - The half select is registered in four copies a lane, and the size
       section gives the shared-stage count. The stage 3 figure of the
       routed layout is given in section 9.
     - Runs ``lane_sharing`` and ``signoff_freeze``

   * - H1
     - The history file's area was reported as 456 cells and 28,958 um2:
       exactly its storage flops, found by instance name. Synthesis
       flattened the design, so the file's write and read muxes had lost
       the name and were left out, against the specification's area of
       flops and muxes together.
     - Serious
     - Synthesis keeps the file's border and writes every cell of it under
       its instance path. A stage of its own reports the area by class
       (storage flops, write muxes, read muxes, shared decode, buffers on
       its nets) and the read paths to the lanes and to the carry gather
       apart (section 4.3). The project's check needs every class.
     - ``make signoff`` project checks (backend); the check's self-test
       refuses a report of the flops alone; run ``signoff_closure``
   * - H2
     - The mode constraints source the sign-off command's procedure to
       count the port budgets from the mean clock arrival. A view SDC that
       keeps that line, or a path of the build machine, does not stand
       alone at the chip.
     - Serious
     - Each mode's constraints are read on the final layout with both
       corners and written out resolved: the budgets as numbers against
       one reference register a clock, no ``source`` line, no path, no
       driving cells (integration notes, section 4).
     - ``make check-views``, and its self-test with a sourced helper and
       a loose budget; run ``release_1_0``
   * - H3
     - An abstract without antenna figures lets the chip's router end a
       long wire on one of the block's inputs unjudged. OpenROAD's abstract
       of a hardened block gives none.
     - Serious
     - The flow's abstract writer gives on each pin the metal and cut area
       of its net inside the block, the gate area behind each input and the
       diffusion area on each output and on each input with a diode. The
       check compares every input's gate area with the gates that its net
       reaches in the final netlist (integration notes, section 9).
     - ``make check-views``, and its self-test with an abstract without
       antenna figures and one with a wrong gate area; run ``release_1_0``
   * - H4
     - The integration notes gave the allowed skew of the two clock pins
       but no insertion delay or spread of either tree, which the chip
       needs to balance them and its own registers.
     - Minor
     - The final report stage measures each clock's earliest and latest
       arrival at both corners, and the hand-off SDC stage its mean
       arrival; the integration notes give them (section 3).
     - Run ``release_1_0``
   * - H5
     - No picture showed where each unit's cells sit, so the floorplan
       could not be judged against the data flow.
     - Minor
     - ``make layout-pictures`` draws the placement by unit, with the
       SRAMs and pins, and the global route's use of the tracks.
     - ``runs/placement.png`` and ``runs/congestion.png``, read in run
       ``signoff_closure``
   * - H6
     - The flow repaired hold with both corners loaded. The port budgets
       count from the register nearest the mean clock arrival of the
       corners loaded, which differs from the one that sign-off chooses for
       the fast corner alone, so the flow read the worst scan input path at
       +0.094 ns where sign-off read +0.0515 ns (release 1.0), and +0.036
       against +0.052 ns in release 1.1.
     - Serious
     - After the routed ECOs, a session with the fast corner alone reads
       each mode's constraints as sign-off does, repairs hold and routes
       the changes; the final stage times setup again with both corners
       (specification, section 9).
     - Run ``release_2_0``, section 4 (the ten worst hold and port setup
       paths, flow against sign-off)
   * - H7
     - The lanes each took two or three patches, and the history file sat
       east of the centre beside lane 0 and carry memory 0, against the
       floorplan of section 8.3.
     - Minor
     - Global placement starts each lane and the history file in a region
       of their own in the centre; the lanes' regions are lifted and the
       placement settles (section 8.3).
     - Runs ``release_2_0_trials`` and ``release_2_0``,
       ``runs/placement.png``
   * - H8
     - The global route before detailed routing overflowed 139 gcell
       edges, in the south of the decoder and at the mouths of the east
       channels.
     - Minor
     - Placement aims at 80% of the routing capacity, which spreads the
       decoder's table logic, and the global-route stage stops on any
       overflow (section 8.3).
     - Runs ``release_2_0_trials`` and ``release_2_0``,
       ``runs/congestion.png``

2 Checked and found sound
=========================

The six-stage lane loop and the six-cycle stagger between lanes were found
sound, as were the history file's 6 by 4 entries and its ports for Nx of 5
or more, and the access patterns of the carry and line memories in steady
state. So were the reverse order of the hybrid decode (codeword, escape
value, rescale bit), the stream and AXI4-Lite budgets (4.86 and 9.07 ns
inside before rounding), the 271 west and 103 north pins against their
edges, the macro stacks and their channels, and the workload figures
(about 6,001 and 1,000 against bounds of 6,030 and 1,005).

In the review of the shared lane stages, the array's two uses in cycles
6x+1 and 6x+2 of one lane, the weight updates in stage 6 and the cycle
after against their reads in stages 2 and 3, the line end into a new band
with stored weights, Nx = 1 with the group hold at three and four lanes,
Nz at most LANES, the end of a pass, and the write data taken from the
updaters against the weight SRAM's input setup were worked through and
found sound.

3 Review of ECO 1
=================

ECO 1 adds the read-only register ``ERROR_WORD`` (interface specification,
section 4.1) on the routed database of release 1.0, which stays frozen. Its
plan was reviewed once against the released RTL, the run records and the
frozen-layout rules of the sign-off command, before any trial. Findings E1
to E5 were serious and findings E6 to E12 minor; each is listed below in
the form of section 1, and its fix is part of the plan and of the ECO.
Tests are runs of the patched testbench; runs are named by their record in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The position rule gave two values or none. A codeword on bits
       64w+60 to 64w+67 starts in one word and is first read in the next; a
       CODEWORD found by the staged check one cycle after the step sees the
       read pointer past the codeword; a fault from a low-entropy code's
       held symbols belongs to a codeword read long before (tracking it
       would need 16 codes of 32 bits, about 33,000 um2 against 15,400 um2
       of room); OVERRUN and a short tail have no failing codeword.
     - Serious
     - LENGTH gives ``WORDS_READ``, since the faulty beat is the last one
       taken. Every other cause gives the word that holds the next bit the
       decoder would read when it stops, floor(c/64) + 1 for c bits read,
       W + 1 when every bit was read (interface specification, section
       4.1, with a table of cases).
     - test=segment_errors with each cause at its first and last word and
       across a word boundary, against the model
   * - E2
     - A register loaded on the decoder's failure signal shares the cone of
       ``error_cause``, whose path from the bit window kept +0.202 ns at
       sign-off, in the region of the global route's hot spot; its copy
       would bring the decoder loop into the new cone and 32 more loads
       onto ``fail``.
     - Serious
     - The decoder loads the word count and a step of -2 to +1 from its
       registered count, buffer flag and fill in the first drain cycle;
       the register bank adds the two in its read path. The frozen nets
       that gain loads and the read-data cone are listed by the plan
       before the layout runs.
     - Run ``eco1``, sections 2 and 4: the loop's slack before and after,
       and the worst paths through the new logic
   * - E3
     - Bounds on added cells and rerouted nets, set before any trial,
       could not hold: the copied read-mux cones, hold cells on the
       crossings, repair and clock buffers and diodes all count as added
       cells, and the router moves neighbours.
     - Serious
     - The bounds are set from the first complete trial, with each class
       of added cell counted and explained; repair is allowed on any path
       whose slack the ECO reduced.
     - Run ``eco1``, section 3; goals ``cells_added``, ``cells_moved``
       and ``nets_rerouted`` in ``signoff/hsd_eco1.toml``
   * - E4
     - The flow's hopeful hold reading on the scan input paths (run
       ``signoff_closure``, section 5) cannot be mended inside a frozen
       ECO: those paths are frozen and untouched by the patch, a 0.1 ns
       margin would reroute them, and a fast-corner session alone repairs
       nothing.
     - Serious
     - The weakness stays listed for the next full layout change. The ECO
       record gives its hold figure as the flow and as sign-off read it.
     - Run ``eco1``, section 4
   * - E5
     - The project's own checks had no ECO inputs: the backend check reads
       a placed DEF and the scan simulation a chain report that the ECO
       would not write, and copies of release 1.0's files would judge the
       wrong layout.
     - Serious
     - The ECO stage writes its own legalized DEF, chain report, crossing
       reports and final report, in the base flow's formats, into
       ``build/eco1``; ``make eco-signoff`` runs every check on them.
     - ``make signoff`` in run ``release_1_1``
   * - E6
     - The frozen table takes one reason for all its exceptions.
     - Minor
     - Each exception carries its reason in a comment beside it, in the
       generated ``signoff/hsd_eco1.frozen.toml``.
     - Run ``release_1_1``, check frozen
   * - E7
     - TopMetal1 as a frozen layer passes trivially, since no signal runs
       above Metal5.
     - Minor
     - No layer is frozen; placement, pins, pin order, outline and clock
       tree are.
     - Run ``release_1_1``, check frozen
   * - E8
     - Clock-tree leaves have room for about one register each, and the
       register clock's core-to-register hold keeps only 20 ps over its
       0.1 ns skew allowance at the fast corner.
     - Minor
     - A new register takes a leaf with room within 50 um, or a new leaf,
       a copy of its neighbour's driver on the same parent net, listed as
       an exception; crossing paths are repaired to 0.1 ns of hold.
     - Run ``eco1``, section 3; ``make eco-signoff`` crossings check
   * - E9
     - Clearing the register at a start disagrees with ``WORDS_READ`` and
       ``STATUS.CAUSE`` after an abandoned pass.
     - Minor
     - The register is loaded at the end of every pass 1, like
       ``WORDS_READ``, and kept through a core reset alone.
     - test=reset_alone
   * - E10
     - The integration notes gave no chain lengths or timing arcs of the
       changed block.
     - Minor
     - The notes give both releases' views, the new chain lengths, the
       changed arcs and reference pins.
     - Integration notes, section 11
   * - E11
     - CI ran coverage and mutants on the frozen RTL alone, and the ECO's
       cases could drift from their generator.
     - Minor
     - CI applies the patches, regenerates the ECO's cases with the
       patched generator and compares them, and runs the bench, coverage
       and mutants on the ECO's configuration.
     - ``make test``, steps ``eco_src``, ``eco_cases`` and ``eco_bench``
   * - E12
     - Resynthesis keeps or drops constant table registers (6,344 against
       6,347 seen), which a register-by-register proof would meet as
       unmatched.
     - Minor
     - The plan leaves out a register of the patched netlist whose signal
       has other bits in the frozen database, and the equivalence checks
       of sign-off meet the rest; the frozen RTL is not edited.
     - Run ``release_1_1``, checks equiv and rtl

4 Review of release 2.0
=======================

Release 2.0 folds ECO 1 into the source and lays the block out again from
synthesis, in the same slot and at the same targets. Its plan was reviewed
once against the requirements, section 8.3, the run records of releases
1.0 and 1.1 and the sign-off command's notes, before any trial. Findings
N1 to N5 come from that review and were fixed in the plan. Findings N6 to
N10 were found in the trials (runs record "Release 2.0 placement
trials"), and N11 and N12 in the sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - N1
     - At the locked die the cells may take 1,403,470 um2, and release 1.1
       has 1,400,296 um2. The folded netlist is larger than release 1.0's,
       and spares sized from the room at placement miss the 0.8 points
       that the clock tree and repair add later.
     - Serious
     - Area is recovered where the flow spends it without need, each
       recovery's area recorded, and the spares are sized from a complete
       trial; 56% is not exceeded.
     - Runs ``release_2_0_trials`` (section 3) and ``release_2_0``
   * - N2
     - The final report already reads one corner a session, so a table of
       it would pass with the flow unchanged, while the repair still ran
       with both corners loaded.
     - Serious
     - The hold repair of the port paths runs in a fast-corner session in
       each mode, and the table compares that session's reading with
       sign-off's.
     - Run ``release_2_0``, section 4
   * - N3
     - A lane beside every memory that it reads would be a strip 2 mm
       long, since every lane reads both weight memories and lanes 0 and 1
       share line memory 0.
     - Serious
     - Three compact lane regions in the centre, with the history file
       where they meet; the lanes reach the memories through their capture
       registers.
     - ``runs/placement.png``, runs ``release_2_0_trials`` and
       ``release_2_0`` (lane stage slacks)
   * - N4
     - Folding release 1.1's patches would drop the two cases that reach
       the rescale-bit position rule, added after its sign-off run.
     - Serious
     - The head's patches are folded, and the RTL is proved equal to
       release 1.1's patched RTL, ``ID`` aside.
     - ``make equivalence-release``; bench ``segment_errors``
   * - N5
     - Wider halos, wider channels or a lower layer reserve would break
       the floorplan's fixed keep-outs and channels or only raise the
       capacity that overflow is counted against.
     - Serious
     - Keep-outs, channels and layer adjustments stay; the overflow is
       mended in placement.
     - ``make check-floorplan``; run ``release_2_0_trials``
   * - N6
     - Lanes fenced for the whole placement lengthened the placed wire by
       21% and the global route by 13%, because the logic between the
       units could not sit among them.
     - Serious
     - The lanes' regions hold for the first placement only; the settled
       placement costs 1% of wire over no regions.
     - Run ``release_2_0_trials``, trials b and c
   * - N7
     - The decoder's overflow moved with the decoder (room beside its
       cells, a fence) but did not go: its table cells fill 35% of the hot
       spot, and the wires of the window bits that all sixteen tables read
       are the cause.
     - Serious
     - Routability-driven placement aims at 80% of the capacity.
     - Run ``release_2_0_trials``, trials e to g
   * - N8
     - Sizing cells down on the global route's estimates left paths short
       on extracted wires, and the routed ECO put 55,500 um2 back.
     - Minor
     - Cells are sized down only after the setup repair of detailed
       placement.
     - Run ``release_2_0_trials``, trial c
   * - N9
     - The router writes its overflow report only where edges overflow, so
       a check of that file alone would pass when the route had not run.
     - Minor
     - The stage stops on a report that exists, and make also reads the
       total of the router's last congestion table, failing where there
       is none.
     - Run ``release_2_0``
   * - N10
     - Spare groups on a 280 um grid left one cell 205 um from its nearest
       group, since groups whose point falls on an SRAM move to its edge.
     - Minor
     - The grid pitch is 270 um, and the spare stage stops where a cell
       lies over 200 um from every group.
     - Run ``release_2_0``, spare figures
   * - N11
     - The final stage reads the ten worst port setup paths (from
       ``m_resid_tready`` into the bit window) 0.26 to 0.41 ns more
       hopeful than sign-off. On trial h's layout, loading the slow corner
       alone moved the reading by 17 ps; with sign-off's own parasitics
       and its resolved constraints the flow's session read +0.606 ns,
       and the static timer alone on the flow's files +0.538 ns, against
       sign-off's +0.296 ns. The rest of the difference was not found.
     - Minor
     - None in release 2.0. Corrected by H9 (section 5): the table set
       different paths side by side, the +0.144 ns is the decoder loop's
       slack and not a port path's, and on matched paths the flow is the
       more pessimistic, so the planned 0.45 ns port margin is dropped.
     - Run ``release_2_0``, section 4; runs record "Run release_2_1",
       section 4
   * - N12
     - Neighbouring tied SRAM inputs sharing a tie cell were routed on
       Metal2 into pins a few tenths of a micron apart, and the kit's deck
       found an M2.b spacing fault against the macro's own shapes, which
       its abstract does not give the router.
     - Serious
     - Every tied SRAM input has a tie cell of its own, as in releases
       1.0 and 1.1.
     - Run ``release_2_0_trials``, trial h; run ``release_2_0``, check drc

5 Review of release 2.1
=======================

Release 2.1 adds ``IRQ_STATUS`` and sets ``ID`` to 0x4853_4403 in metal
alone, on the spare cells of release 2.0's routed layout (interface
specification, section 4). Its plan was reviewed once against the
requirements, the register bank's RTL, the spare-cell placement, release
2.0's records and the sign-off command's notes on frozen layouts and ECOs,
before any trial. Findings F1 to F3 were serious and were fixed in the
plan. The minor findings of that review follow them. H9 and H10 come from a
reading of release 2.0's landed records. G1 to G6 were found while the ECO
was made (runs record "ECO 2").

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - The frozen-layout table listed the layers that the ECO must change
       (Metal1 to Metal3, Via1 and Via2) as the layers to keep. The first
       used spare needs a new Via1 and Metal2 wire, so every correct ECO
       would fail, while Via3 to TopMetal1 would not be compared, and a
       route that climbs or a moved clock trunk would pass.
     - Serious
     - ``layers`` names what must stay: Via3, Metal4, Via4, Metal5,
       TopVia1 and TopMetal1. No antenna jumper was needed, so Via3 and
       Metal4 stay listed.
     - Run ``release_2_1``, check frozen; layer table of the ECO record
   * - F2
     - An incremental route on the routed database moves neighbouring
       nets and clock trunks, and lowering the top layer there stops at
       old guides. The rerouted-net goal fails, untouched nets change, and
       a moved trunk eats the 16 ps that the fast-corner crossing from clk
       to reg_clk keeps over its allowance.
     - Serious
     - Only the touched nets are routed, in a scratch session from the DEF
       in which every other net is held as special wiring. Their wiring is
       spliced into the patched DEF, and the splice refuses any other
       difference from release 2.0. The GDS is streamed in the ECO's own
       folder.
     - Run ``release_2_1``, goal nets_rerouted and check frozen
       (clock_tree); ``make eco-splice-selftest``
   * - F3
     - The ECO would be laid into the head's rebuild of release 2.0, and
       a change of the flow or the constraints would give another layout,
       to which the frozen check would compare and pass, while the metal
       of release 2.1 would not fit the released base masks.
     - Serious
     - The ECO stage stops unless the rebuilt ``final.def`` has release
       2.0's MD5 sum, f2d8aaec44d0c703f9ebd62a3bd02255.
     - ``make eco-base`` in the release run; ``make eco-base-selftest``
   * - F4
     - ``ID`` bit 0 has no net of its own in release 2.0's netlist: the 0
       of word 0 is the read multiplexer's default and ``CONFIG`` bit 0 is
       1, so the new bit needs a decode of ``araddr[7:3]`` = 0.
     - Minor
     - The read multiplexer already holds that decode, and ANDs it with
       ``araddr[2]`` for ``CONFIG`` bit 0. That term's ``araddr[2]`` input
       moves onto the decode, so ID bit 0 takes no spare gate.
     - ECO plan; the patched bench's ID check on the netlist (check
       gatesim) and check equiv
   * - F5
     - More than about 380 um of Metal3 into one small input breaks the
       antenna ratio.
     - Minor
     - Spare groups are chosen for the shortest wiring. A Metal4 jumper or
       a spare inverter pair part-way along was allowed and recorded; none
       was needed.
     - Antenna check of the spliced layout and check antenna of run
       ``release_2_1``
   * - F6
     - The ``s_axil_araddr`` setup arcs grow with several drive-1 stages
       across spare groups.
     - Minor
     - The integration notes give the new arcs.
     - Integration notes, section 12
   * - H9
     - The timing table matched the flow's path to sign-off's worst slack
       at the same endpoint, whatever its startpoint. At
       ``u_decoder.u_window.window[53]`` the flow's path from
       ``m_resid_tready`` read +0.5528 ns, and sign-off's +0.1438 ns there
       is the decoder loop from ``window[5]``. All ten rows of release
       2.0's port setup table were of this kind, so the 0.36 to 0.41 ns of
       N11, the statement that sign-off kept +0.144 ns on the port paths
       and the planned port margin of 0.45 ns rested on no like-for-like
       reading.
     - Serious
     - The table sets each endpoint's worst path on both sides side by
       side only where both have the same startpoint, and lists the rows
       it refuses. It reads any final layout, so it is made on release
       2.0's and 2.1's layouts alike. On matched paths the flow reads the
       port setup paths 6.5 to 82.2 ps more pessimistic than sign-off and
       the port hold paths within 2.7 ps, so no port margin is set.
     - ``make timing-table-selftest`` (a row with another startpoint is
       refused); runs record "Run release_2_1", section 4
   * - H10
     - The worst recovery path runs from ``u_core_reset.stage_second``
       through about 35 repair buffers in series and arrives at 7.74 ns
       for a required 9.12 ns at the slow corner (+1.38 ns). The reset
       fan-out of 1,161 flops was left to the design repair instead of a
       planned tree.
     - Minor
     - Waits for the next full layout, which builds the reset
       distribution as a planned, balanced tree and records its insertion
       delay and recovery slack. A metal-only release cannot change it.
     - The next respin's recovery slack
   * - G1
     - Release 2.0's wiring lies on tracks a fifth of a pitch away from the
       tracks that its DEF gives, since the router moved them during its
       route. On the DEF's tracks the scratch route left three violations
       at pins that the released wiring reaches, one of them at
       ``u_regbank.read_data[14]``'s scan input.
     - Serious
     - The scratch session makes its tracks on the rows' grid before it
       routes.
     - ECO record, scratch route trials
   * - G2
     - Eleven frozen nets that the ECO touches, the flag and enable
       registers' outputs among them, run partly on Metal4 and Metal5.
       Routing them anew on Metal1 to Metal3 removed their upper wiring,
       so the Metal4, Via3, Via4 and Metal5 masks would have changed.
     - Serious
     - A frozen net that only gains a pin keeps its wiring and gets a
       branch from the nearest of its own Metal2 or Metal3 segments. The
       new logic drives each read data register's D input, whose old net
       runs below Metal4, instead of the read value's net, which ran on
       Metal4. The splice refuses a changed wire on such a net and any new
       wire above Metal3.
     - ECO record, layer table; run ``release_2_1``, check frozen
   * - G3
     - The router cures antenna violations by placing diode cells, and
       placed one on a branch in the scratch session. The splice takes
       the cells of the patched DEF, so the diode's wiring was left
       without its cell.
     - Serious
     - The scratch route runs without the antenna cure and stops if any
       cell was added. Antennas are checked on the spliced layout.
     - ECO record; check antenna of run ``release_2_1``
   * - G4
     - The output pin of ``spare_1_5_inv_0`` lies under a clk leaf wire on
       Metal2 (x = 350.88 um), which the ECO may not move, and the route
       shorted the new net to the clock there.
     - Minor
     - The plan takes that group's other inverter.
     - ECO record, scratch route trials
   * - G5
     - Wiring kept on a frozen net that gained a pin, with the router
       left to extend it, closed a loop at a pin of ``net3175``, and a net
       with wiring above the router's top layer was routed anew.
     - Minor
     - The branch of such a net is routed as a net of its own, from a
       segment of the net's wire, and added to the wiring in the splice.
     - ECO record, scratch route trials
   * - G6
     - In the scratch session a branch and the held wiring of its own net
       are two nets, so the router reports shorts and minimum-area faults
       at each tap that the spliced layout does not have. The database
       read back from the spliced DEF also writes the abstract's pins in
       another order than release 2.0's.
     - Minor
     - The router's violations are judged on the spliced layout, which
       must have none. The abstract is compared with release 2.0's
       statement by statement (integration notes, section 12).
     - ``make eco-layout``; integration notes, section 12

6 Review of release 3.0
=======================

Release 3.0 gates the clocks for power and folds ECO 2 into the source
(specification, section 6.4). Its plan was reviewed once against the
requirements, with the released documents for figures, before any trial.
P2 and P3 were serious and were fixed in the plan. H11 and I1 come from a
reading of release 2.1's records, and H10 from release 2.0's.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - The locked bench was expected to hold ``ID`` 0x4853_4403 and fail
       0x4853_4404.
     - Not a fault
     - The bench reads the expected ``ID`` from the cases' ``id.hex``,
       which the model writes, so a new value changes the cases and not
       the bench. What holds: the locked bench takes no new check, so the
       unit gates are checked by a formal proof.
     - The locked bench's ``axil`` run on release 3.0's RTL;
       ``make gate-proofs``
   * - P2
     - Gates inside the history file would put latches in it, which the
       requirements forbid.
     - Serious
     - No gate inside the history file, coarse or fine. It runs on the
       predictor's gated clock from outside the module, and synthesis is
       told to infer no gate there.
     - The netlist's structure of ``u_history`` (no latch or gate cell)
       and its area and read slack in the release record
   * - P3
     - The tree builder balances gated against ungated branches coarsely
       (270 to 330 ps at about 17,000 cells), which would break the lanes'
       stage 3 (+0.266 ns), the SRAM capture paths (+0.304 ns) and
       fast-corner hold (+0.089 ns).
     - Serious
     - Every sink of ``clk`` is behind exactly two gates, SRAM clock pins
       included: an SRAM or a register group without a gate of its own
       gets an always-open gate of the layout, kept by ``dont_touch``. The
       tree is built to a skew limit, and a placed trial through the clock
       tree came before the outline was fixed. The tree limit alone left
       the routed spread at 0.298 ns in the first release run, since the
       builder's estimates miss the routes round the SRAMs, so a clock ECO
       stage after routing trims the routed tree into a 0.140 ns window
       (specification, section 6.4).
     - ``clock_gates`` of the floorplan check; the skew check of the
       back-end checks; the release record's skew, path-class slack and
       hold cell count
   * - P4
     - The freed area left out some 600 gates of 30.84 um2, and the power
       parts summed to 17 to 20 mW, not 22.
     - Minor
     - The figures were restated, and the outline is sized from the gated
       layout's measured cell area.
     - The release record's area and power tables
   * - H10
     - The core reset reached its flops through about 35 repair buffers in
       series (recovery +1.38 ns at the slow corner in release 2.0).
     - Minor
     - Release 3.0 builds a buffer tree of at most 8 loads a buffer after
       placement, three levels to every flop, kept from repair by
       ``dont_touch`` (specification, section 6.2). All regions leave
       reset in the same cycle.
     - Recovery and removal slack at both corners in the release record;
       the bench's reset runs
   * - H11
     - The specification (section 6.3) and the integration notes (section
       6.1) said that the clock gates are held open in shift, and releases
       1.0 to 2.1 had none.
     - Minor
     - Release 3.0 has the gates, each with its test enable on
       ``scan_en``, so the statement is true from release 3.0 on. It was
       untrue for releases 1.0, 1.1, 2.0 and 2.1.
     - ``clock_gates`` of the floorplan check; the scan shift through
       every chain on release 3.0's layout
   * - I1
     - ``make timing-table`` and ``make eco-timing-table`` exited 1: the
       flow read the port setup paths up to 82 ps more pessimistic than
       sign-off, against the script's 5 ps limit, and the README did not
       list it.
     - Minor
     - The flow's timing session states each output delay against the
       late (setup) or early (hold) arrival at its reference pin without
       common-path credit, as sign-off does. The table's rule is signed: 5
       ps on the hopeful side, a sixth of the last hold repair's margin,
       and 50 ps on the pessimistic side, the last setup repair's margin.
       The extraction's difference on small nets has no setting and
       stays; the README lists what is over the bound.
     - ``make timing-table-selftest``; the table on release 3.0's layout
       in the release record


7 Review of release 4.0
=======================

Release 4.0 takes release 3.0's function to a smaller outline by moving
the repairs of placement to where the placement has settled
(specification, section 8.1). Its plan was reviewed once against the
requirements, the released documents and the logs of release 3.0's
reproduced layout, before any trial. A1 to A3 were serious and were fixed
in the plan. J1 comes from a reading of release 3.0's four-state
simulation.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - A1
     - A die 3% under release 3.0's needs 60,368 to 78,874 um2 of cells
       out at 55.5 to 56.0%, while global placement's repairs left only
       7,408 of their buffers (53,184 um2) in the final netlist, and a net
       46,912 um2.
     - Serious
     - The goal is a die 2% smaller, at most 3,822,000 um2. A placed trial
       through the clock tree comes first, with the area counted by class
       and by the stage that inserted each cell (``scripts/area_table.py``).
     - The trials' area tables in runs record "Release 4.0: area work";
       the release record's die and utilization
   * - A2
     - Dropping one global placement phase's repair moves its buffers to
       the next, less settled repair (overflow 0.36), and the design rule
       buffers (about 620 nets over fanout 8) come back under other names.
     - Serious
     - Neither phase keeps a repair above overflow 0.1; the design rules
       are repaired once after global placement and setup at detailed
       placement. Trials are judged by the sum of every class and of the
       sizing.
     - The trials' area tables by class and stage; setup slack at the end
       of placement in the release record
   * - A3
     - Tying every stage's margin to the table of finding I1 would take the
       timing ECO's margin from 0.40 to 0.05 ns and leave slow-corner
       paths near -0.36 ns on routed wires.
     - Serious
     - Each repairing stage's margin comes from its own wire reading
       against the corner's extraction on the same endpoints, measured on
       the final layout by ``flow/margin_gaps.tcl``; no margin is below
       its gap. The I1 table stays a check of the final layout.
     - The release record's table of margins and gaps
   * - A4
     - The 70 plain flops of the area table were taken for synchronizer
       stages; they are the spare groups' flops.
     - Minor
     - The table names them.
     - The area tables
   * - A5
     - The label first given to the ``read_pending`` finding was already
       in use.
     - Minor
     - It is J1.
     - None needed
   * - A6
     - Two growth figures were percentages of one region's cells, not of
       the design.
     - Minor
     - Figures are given in um2.
     - None needed
   * - A7
     - The lanes' and the history file's region boxes were absolute, and on
       a smaller core lane 1's box passes the core's edge and lane 0's
       reaches into weight SRAM 1's keep-out.
     - Minor
     - Each box edge is an edge of the core or of a placed SRAM with an
       offset (specification, section 8.3); a box that leaves the core
       stops global placement.
     - Global placement's region list on release 4.0's outline
   * - A8
     - Removing buffers frees cell area, not tracks, and cores of 4,813 to
       4,831 sites already left global-route edges at capacity.
     - Minor
     - The outline is fixed only from a trial whose global route has no
       overflow.
     - The trials' global routes in runs record "Release 4.0: area work"
   * - A9
     - Hold cells serve the SRAMs' own input hold as well as the tree's
       skew.
     - Minor
     - The hold margin into the SRAMs is kept from its measured gap.
     - The release record's table of margins and gaps
   * - J1
     - The SRAM wrappers' ``read_pending`` flags, terms of the decoder's
       and the predictor's gate enables, had no reset, so both gate
       latches stayed unknown after reset in the four-state simulation
       until the first start.
     - Minor
     - Release 4.0 resets the flags with the core reset. The four-state
       simulation now checks every gate latch after reset as well as the
       control outputs; on the first layout with the flags reset it still
       found the predictor's latch unknown, through each lane's
       ``second_half`` copies, which also take the core reset now.
     - ``make control-sim`` on release 4.0's netlist (it fails on release
       3.0's: 126 unknown samples of the two gates)

8 Review of release 4.1
=======================

K1 and K2 are faults of release 4.0's RTL, found at the ports and in the
source, and K3 to K5 are checks that were weaker than the documents. The
plan of release 4.1, with the mends of K1 and K2, was then reviewed
against the requirements and the specification, with simulations of the
decoder's unit bench and of the block. K6 and K7 to K10 come from that
review; K6 showed that K1's first mend was not enough.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - K1
     - At U_max 32 a step waited for U_max + 17 = 49 bits in the window,
       which a 128-bit window refilled at 64 bits or fewer can leave at 47
       or 48. Uniform residuals took 1,012 and sparse large residuals
       1,015 cycles a thousand residuals, against 1,005.
     - Serious
     - A step also fires on bounds read from the escape decoders' zero
       counts (specification, section 4.4).
     - The ``entropy`` run's ``escapes`` case, now at U_max 32; the
       segments of the unit bench in the release record
   * - K2
     - The core reset cleared the decoder's done, error, cause, error
       word and step and the word count between clock edges, and these
       fed the crossing's launching flops within a cycle, so a pass ending
       just before ``rst_n`` could be reported in part. The register
       bank's held write flags fed the start toggle the same way.
     - Serious
     - The results take no reset, the units' done is sampled twice before
       the pass end is taken, and the held flags and the pass flag are
       cleared by the register reset's level (specification, section 6.2).
     - ``make check-reset-crossing`` and its selftest; the control unit
       bench
   * - K3
     - The bench measured the decode rate only at U_max 16.
     - Minor
     - The ``escapes`` case is made at U_max 32, with high-entropy bands
       of both kinds of K1.
     - The ``entropy`` run (1,036 on release 4.0's RTL)
   * - K4
     - The reset run allows DONE around ``reg_rst_n``, so the rule that an
       end during the reset raises nothing was never checked.
     - Minor
     - The control unit bench sweeps pass 1 ends across a register reset
       and holds the report to one outcome.
     - ``register_reset_end``, caught on two planted faults
   * - K5
     - The README's table had no row for the cell count, which misses the
       requirement.
     - Minor
     - The row is back, as a miss, with the specification's section 10.
     - The release record's cell counts
   * - K6
     - With the bounds of K1, any run of steps over 32 bits still stalled,
       since the window took a word only at 64 bits or fewer: bursts of
       escapes in flat segments of 3 to 6 bits a residual took 1,008 to
       1,044, and the ``escapes`` case 1,015.
     - Serious
     - The window holds 192 bits and takes a word whenever 64 bits are
       free, so steps of up to 64 bits run at one a cycle; the error
       position takes the third word off the count.
     - The ``entropy`` run; the unit bench on the burst segments
       (1,000.0 to 1,000.2)
   * - K7
     - Section 6.2 gave release 3.0's count of core reset pins.
     - Minor
     - The figures are release 4.1's.
     - The reset tree stage's log in the release record
   * - K8
     - The table of ``rst_n``'s minimum length counted one cycle for the
       crossing sources' clear, which is registered and takes two.
     - Minor
     - The table counts 8 cycles; twice that is still the 16 given.
     - None needed
   * - K9
     - The interface specification named release 4.0, and section 6.2
       said that the decoder's cause is cleared by the start, which it is
       not.
     - Minor
     - Both say what is true of release 4.1. The cause reaches STATUS
       only with ERROR.
     - None needed
   * - K10
     - The zero-count bounds did not say over which offsets they are read.
     - Minor
     - The table names offsets 0 to 21 and 1 to 21.
     - None needed

9 Review of release 4.2
=======================

Release 4.2 brings release 4.1's layout back inside the outline and under
the power goal, with release 4.1's function, rate and reset handover. The
configuration copy takes no reset, the window's word buffer and count and
the lanes' stage 6 registers take gates of their own, and the core is
sized for the outline. These changes were reviewed against the
requirements and the plan before the layout was chosen, with the control
unit bench, the reset crossing check, the gate proofs, the equivalence
check, the RTL bench and the four-state bench on the synthesized netlist,
and timing of the synthesized netlist with ideal clocks. The layout flow
was not part of that review. No fault of function, reset or timing was
found.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - Section 6.4 and the synthesis script's comment still said that the
       lanes' stage 6 registers take no gate, while synthesis put their
       408 bits behind 57 gates.
     - Minor
     - Both say that these registers take gates, since their enables are
       register outputs.
     - The synthesis register record
   * - L2
     - The settings called 4,834 sites the widest core in the outline,
       but 4,835 sites give a die of 3,913,490 um2, also inside it.
     - Minor
     - The settings and section 8.1 give the die instead. The core stays
       at 4,834 sites, on which the trial layouts were made.
     - None needed
   * - L3
     - Section 8.1 had no release 4.2 sizing, and the estimated final
       cells left 5,000 to 8,000 um2 under the 56% bound against a
       spread of about 10,000 um2 between layouts.
     - Minor
     - Section 8.1 gives release 4.2's sizing and the layout's figures.
       The layout ended at 1,402,119 um2, 906 um2 under the bound, and
       the release records the trials that did not fit.
     - The release run; runs record "Run release_4_2"
   * - L4
     - The word buffer's and word count's gate enable was described as
       made of registers, but it carries ``s_code_tvalid`` from its port.
       The flag ``tlast_seen`` shares the word count's gate.
     - Minor
     - None to the design: the enable reaches the gates at 3.6 to 3.8 ns
       with about 4.3 ns of slack on ideal clocks, and sign-off times
       every gate's enable. The record gives the enable's source.
     - Sign-off's gating checks in the release run
   * - L5
     - The enables of 97 inferred gates in the decoder read the
       configuration copy, which is unknown until the first start.
     - Not a fault
     - None: outside a pass every such term is masked by the decoder's
       idle state. Section 6.1 says so.
     - The four-state control check: 13 outputs and every gate latch
       known 64 cycles after reset
   * - L6
     - A change note gave the copy as 127 registers; it has 109 bits.
     - Minor
     - The release record gives 109.
     - None needed

