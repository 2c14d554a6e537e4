.. ============================================================================
.. eco2.rst   ECO 2: IRQ_STATUS and ID in metal only on release 2.0
.. ============================================================================

=========
ECO 2
=========

1 Change and method
===================

ECO 2 adds the read-only register ``IRQ_STATUS`` at 0x38 and sets ``ID``
to 0x4853_4403 (interface specification, section 4) on release 2.0's
routed layout, in metal alone. The change is held in ``eco/`` as patches
against the head's files, which stay release 2.0's. Only spare cells of
release 2.0 carry it: no standard cell is added, removed, moved or
resized, and the masks of Metal4 and above are kept.

``make eco-layout`` runs the stages below in ``build/eco2/``. Each stage
finds its objects by query, and the stages run in about a minute.

=====================  ====================================================
Stage                  Work
=====================  ====================================================
``eco-base``           Stops unless the rebuilt ``final.def`` of release 2.0
                       has the released MD5 sum, f2d8aaec44d0c703f9ebd62a3bd02255
``eco-synth``          The patched RTL with release 2.0's synthesis script
                       and settings
``plan.tcl``           ``scripts/eco_plan.py``: changed registers, sources,
                       spare gates
``eco2_connect.def``   ``flow/eco2.tcl``: spare inputs off their tie nets,
                       the new connections, wiring of changed nets removed
``eco2_route.def``     ``flow/eco2_route.tcl``: the touched nets routed on
                       Metal1 to Metal3 in a scratch session from the DEF,
                       with every other net held as special wiring
``final.def``          ``scripts/eco_splice.py``: their wiring spliced into
                       the patched DEF; any other difference from release
                       2.0 and any new wire above Metal3 stop it
``final.odb``          ``flow/eco2_final.tcl``: the spliced DEF read back,
                       router check, antennas, netlist, extraction, timing
=====================  ====================================================

A frozen net that only gains a pin keeps its wiring as released. Its new
pins are routed as a branch net of their own, whose other pin is the
net's Metal2 or Metal3 segment nearest them, and the splice adds the
branch to the net's wiring. In the scratch session the router therefore
counts shorts between each branch and the held wiring of its own net, at
the tap. The router's violations are judged on the spliced layout, where
they are one net.

2 Plan
======

Release 2.0's synthesized netlist and the patched one were simulated side
by side on 8,192 random values of every register and port. Only the D
inputs of ``u_regbank.read_data[2:0]`` differ, and their cones are the
read multiplexer's: 25 leaves each, among them ``s_axil_araddr[7:2]``,
``s_axil_arvalid``, the flag and enable registers and the registers of the
other words (``build/eco2/plan.rpt``).

The sources were found in release 2.0's routed netlist. The address
decodes are the nets whose function of ``araddr[7:2]`` equals the one
needed, nearest the register bank. The read value of each bit enters its
capture multiplexer, whose output is the read data register's D net.

=====================================  ===============================================
Source                                 Net in release 2.0
=====================================  ===============================================
``araddr[7:6]`` not 0                  ``net3175``
not ``araddr[5:4]`` = 3                ``_003029_``
not ``araddr[3:2]`` = 2                ``_003027_``
``araddr[7:3]`` = 0                    ``_003051_``
Read strobe (AR taken)                 ``net6096``
Flags and enables                      ``u_regbank.status_*``, ``u_regbank.irq_enable[2:0]``
Next read data of bits 2:0             ``_023006_``, ``_023008_``, ``_023016_``
=====================================  ===============================================

Release 2.0's netlist has no net for ``ID`` bit 0. The read multiplexer's
``CONFIG`` term of bit 0 ANDs the decode of ``araddr[7:3]`` = 0 with
``araddr[2]`` in ``_093780_`` (an ``a22oi``). Its ``B1`` input moves from
``araddr[2]``'s decode onto ``_003051_``, so the term reads 1 for words 0
and 1, and bit 0 of ``ID`` becomes 1 without a spare gate. Each bit of
``IRQ_STATUS`` ORs its product onto the next read data:

    D[b] = next[b] | (IRQ_STATUS read taken & flag[b] & enable[b])

The plan placed the decode and each bit in a group of its own, the four
groups chosen for the shortest wiring from the sources. The gates are
listed below with their distance from the register bank's centre (411.7,
1522.4) um.

=========================  ==========  ========  =========================================
Gate                       Master      um        Function
=========================  ==========  ========  =========================================
``spare_2_6_inv_0``        inv_1       213.0     ``araddr[3:2]`` = 2
``spare_2_6_nor2``         nor2_1      214.8     ``araddr[7:4]`` = 3
``spare_2_6_nand2``        nand2_1     212.9     not word 0x0E
``spare_2_6_inv_1``        inv_1       211.5     word 0x0E
``spare_2_6_mux2``         mux2_1      216.3     word 0x0E and the read strobe
``spare_1_5_mux2``         mux2_1      160.0     ``STATUS.DONE & IRQ_ENABLE.DONE``
``spare_1_5_aoi21``        a21oi_1     155.3     not next read data bit 0
``spare_1_5_inv_1``        inv_1       158.4     next read data bit 0
``spare_1_6_mux2``         mux2_1      130.6     ``STATUS.ERROR & IRQ_ENABLE.ERROR``
``spare_1_6_aoi21``        a21oi_1     131.9     not next read data bit 1
``spare_1_6_inv_0``        inv_1       140.7     next read data bit 1
``spare_2_5_mux2``         mux2_1      261.1     ``STATUS.REFUSED & IRQ_ENABLE.REFUSED``
``spare_2_5_aoi21``        a21oi_1     265.1     not next read data bit 2
``spare_2_5_inv_0``        inv_1       254.8     next read data bit 2
=========================  ==========  ========  =========================================

A mux2 with its select on one input and its 0 input on the same net is an
AND of the select and the 1 input. The three read data registers' D pins
and ``_093780_/B1`` are the frozen pins that change net. Fourteen frozen
nets gain loads: the three decodes and ``_003051_``, the read strobe, the
six flag and enable outputs and the three old next-read-data nets.

3 Touched nets and masks
========================

37 nets are touched: 14 new, 11 frozen nets that gain a pin and keep
their wiring, and 12 that lose a pin and are routed anew (the three old
next-read-data nets, the old ``araddr[2]`` term of ``_093780_`` and eight
tie nets of the used spares). The splice's report gives each touched net's
added wiring (``build/eco2/reports/eco2_layers.rpt``); some lines are
below.

.. code-block:: text

   net                         kind      added  removed  length (um)  layers added
   _003051_                    gained        3        0          0.4  Metal2 Via1 Via2
   _023016_                    rerouted     59        4        448.8  Metal1 Metal2 Metal3 Via1 Via2
   eco2_irq_status_read        new         118        0        697.1  Metal1 Metal2 Metal3 Via1 Via2
   eco2_read_2                 new          67        0        447.5  Metal2 Metal3 Via1 Via2
   net6096                     gained       41        0        315.4  Metal2 Metal3 Via1 Via2
   u_regbank.irq_enable[2]     gained       38        0        303.4  Metal2 Metal3 Via1 Via2
   spare_2_6_low0              rerouted      0       34          0.0

The picture below shows the touched nets' wiring alone (Metal2 red,
Metal3 green) over the cells from x 60 to 720 um and y 1290 to 1673 um,
with the register bank in the middle and the four used groups around it
(``make eco-picture``).

.. image:: eco2_wiring.png

The shapes of the touched nets by layer, before and after, are given
below. Metal4, Via3, Via4 and Metal5 keep every shape, so the masks that
change are those of Metal1, Via1, Metal2, Via2 and Metal3. No Metal4
jumper was needed.

.. code-block:: text

   layer      before   after  kept  (segments and vias of the touched nets)
   Metal1          0      12     0
   Metal2        130     393    83
   Metal3         72     226    46
   Metal4          8       8     8
   Metal5          1       1     1
   Via1          114     128    96
   Via2          80      249    56
   Via3           14      14    14
   Via4            2       2     2
   layers changed: Metal1 Metal2 Metal3 Via1 Via2

4 Checks of the ECO layout
==========================

On the spliced layout the router's own check found 0 violations and
``check_wiring`` 0 faults, and the antenna check 0 net and 0 pin
violations (``build/eco2/eco2_final.log``). The flow's setup and hold
readings, +0.069 and +0.092 ns, equal release 2.0's.

A whole run of the sign-off command with ``--record`` on this layout (run
``eco2_record``, which wrote release 2.1's rows of ``runs/signoff.csv``)
gave ``SIGNOFF PASS hsd_eco2: 31 passed``. Among its checks, ``drc`` found
0 violations, ``antenna`` and ``lvs`` passed, ``frozen`` passed 12 of 12
items, and the goals read 0 cells added, removed, moved and resized and 37
nets rerouted. The release run's results are in runs record "Run
release_2_1".

The table below sets that run beside release 2.0's (run ``release_2_0``),
corner by corner in the func mode, as ``scripts/eco_compare.py`` gives
it. The changed paths are those into ``u_regbank.read_data[2:0]``, and a
crossing is an endpoint whose worst path starts under the other clock. The
changed paths lose up to 1.15 ns of setup at the slow corner and keep over
4 ns. Nothing else moves by more than 10 ps. The crossing from clk to
reg_clk keeps 0.116 ns of hold at the fast corner, 0.3 ps less than in
release 2.0, so the clock trunks did not move.

.. code-block:: text

   =================  ======================  ==========  ==========  =======
   Corner             Slack (ns)              Before      After       ps
   =================  ======================  ==========  ==========  =======
   fast_1p32V_m40C    setup                   +3.1854     +3.1854     -0.0
   fast_1p32V_m40C    hold                    +0.0893     +0.0893     +0.0
   fast_1p32V_m40C    changed setup           +7.6852     +7.3095     -375.7
   fast_1p32V_m40C    changed hold            +0.2679     +0.3741     +106.2
   fast_1p32V_m40C    clk to reg_clk setup    +7.3100     +7.3077     -2.2
   fast_1p32V_m40C    clk to reg_clk hold     +0.1162     +0.1160     -0.3
   fast_1p32V_m40C    reg_clk to clk setup    +7.2221     +7.2198     -2.3
   fast_1p32V_m40C    reg_clk to clk hold     +0.2047     +0.2051     +0.4
   slow_1p08V_125C    setup                   +0.1084     +0.1084     -0.0
   slow_1p08V_125C    hold                    +0.2909     +0.2909     +0.0
   slow_1p08V_125C    changed setup           +5.2997     +4.1535     -1146.2
   slow_1p08V_125C    changed hold            +0.7460     +1.0711     +325.1
   slow_1p08V_125C    clk to reg_clk setup    +6.0852     +6.0768     -8.4
   slow_1p08V_125C    clk to reg_clk hold     +0.3234     +0.3224     -1.0
   slow_1p08V_125C    reg_clk to clk setup    +5.5087     +5.5017     -7.0
   slow_1p08V_125C    reg_clk to clk hold     +0.9590     +0.9682     +9.2
   typ_1p20V_25C      setup                   +2.2544     +2.2544     -0.0
   typ_1p20V_25C      hold                    +0.1715     +0.1716     +0.1
   typ_1p20V_25C      changed setup           +6.8439     +6.2034     -640.5
   typ_1p20V_25C      changed hold            +0.4423     +0.6189     +176.6
   typ_1p20V_25C      clk to reg_clk setup    +6.8841     +6.8798     -4.3
   typ_1p20V_25C      clk to reg_clk hold     +0.1984     +0.1979     -0.5
   typ_1p20V_25C      reg_clk to clk setup    +6.6072     +6.6033     -3.9
   typ_1p20V_25C      reg_clk to clk hold     +0.4800     +0.4808     +0.8
   typical            power, workload (mW)    54.521      54.524    
   =================  ======================  ==========  ==========  =======

The ECO repeats byte for byte at four threads. ``make eco-layout`` run
in ``build/eco2`` and again in ``build/eco2_repeat`` gave equal
``synth.v``, ``plan.tcl``, ``eco2_connect.def``, ``eco2_route.def`` and
``final.def``, whose MD5 sum is cb5153e793c471f0ae20725de346f4bd.

5 Time
======

From the plan to ``final.def`` the ECO took 57 s: the plan 20 s, the
connections 4 s, the scratch route 24 s (detailed route 18 s), the splice
9 s. The final stage, reports, GDS and views took 2 minutes 22 s more.
The whole of ``make eco-layout eco-final-report eco-gds eco-views`` after
the patched synthesis took 3 minutes 40 s.

6 Trials
========

The trials below failed, in this order, and each led to the stage as it
stands (design review, section 5).

==  ==============================================  ============================================
#   Trial                                           Result
==  ==============================================  ============================================
1   Bits spliced into the read value nets, all      Three violations left (G1): the DEF's tracks
    touched nets routed anew on the DEF's tracks    lie a fifth of a pitch off the released
                                                    wiring, and ``irq_enable[0]`` could not reach
                                                    ``read_data[14]``'s scan input; one short
                                                    with a clk leaf wire at ``spare_1_5_inv_0``
                                                    (G4)
2   Wiring kept on nets that only gained pins       The router routed such a net anew where it
                                                    ran on Metal4, and left a loop on
                                                    ``net3175`` (G5)
3   Tracks on the rows' grid, all touched nets      No violation, but the upper wiring of eight
    routed anew                                     touched nets was gone: 11 Metal4, 1 Metal5,
                                                    16 Via3 and 2 Via4 shapes (G2)
4   Bits spliced at the read data D nets; branches  Five violations on the spliced layout at
    from each gained net's nearest pin              the taps' pins
5   Branches from a wire segment                    Clean after the splice, but the router had
                                                    placed an antenna diode on one branch,
                                                    whose wiring the splice left without its
                                                    cell (G3)
6   As 5, the router's antenna cure left out        Clean: 0 violations, 0 faults, 0 antenna
                                                    violations
==  ==============================================  ============================================

7 Not run
=========

The kit's strict antenna deck (a diode counted only from its own layer)
was not run on release 2.1; the longest new nets are 449 um and 697 um
(with three loads). The kit's extra and density DRC rules were not run, as
for release 2.0.
