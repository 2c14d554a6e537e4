.. ============================================================================
.. integration.rst   Notes for integrating hsd_top into the chip
.. ============================================================================

==============================
HSD decoder: integration notes
==============================

The decoder is delivered as one hard macro, ``hsd_top``, in IHP SG13G2. It
sits beside the downlink deframer, the DRAM controller and the host
interface, and the chip's DMA engine feeds both of its passes. These notes
give what the chip needs beyond the interface specification: the views,
the clock and reset rules, the timing budgets at the pins, the supply
connection and the block's state of sign-off.

1 Views
=======

The hand-off views are built from the repository by make, as listed below.
None of them is committed, so every view can be rebuilt from a clean
checkout with the installed tools.

=====================  ====================================================
View                   Content
=====================  ====================================================
GDS                    Layout with the seven SRAM macros merged
LEF                    Abstract: outline, pins, obstructions on Metal1 to
                       Metal5 and TopMetal1
Liberty                Timing models at the slow (1.08 V, 125 C) and fast
                       (1.32 V, -40 C) corners, each written with one
                       corner loaded
Netlist                Verilog of the final layout
SPEF                   Parasitics for each corner
SDC                    Constraints by mode with the port budgets
=====================  ====================================================

2 Clocks and resets
===================

``clk`` (117.5 MHz) and ``reg_clk`` (58.75 MHz) must come from one source.
Every rising edge of ``reg_clk`` must coincide with a rising edge of
``clk`` at the block's pins. The paths between the two clocks inside the
block are timed as synchronous, with one ``clk`` period for setup.

The chip must hold the skew between the two clock pins within the
allowance below at both corners. The block's own paths between the two
clocks are timed with this skew added to their setup and hold
uncertainty, so the chip-level check is the only one that remains. The
allowance is derived in the specification, section 6.

========================================  ==================================
Check                                     Limit
========================================  ==================================
Skew of ``reg_clk`` against ``clk`` at    Within +/- 100 ps, slow and fast
the block's pins                          corners
========================================  ==================================

The resets ``rst_n`` and ``reg_rst_n`` are asynchronous. They are released
through two-flop synchronizers inside the block, so the chip needs no
release timing for them. Their minimum lengths are given in the interface
specification, section 2.

3 Port budgets
==============

The port budgets below are those of the SDC that is handed off. The input
and output delays are counted from the mean arrival of the clock at the
block's registers.

===========================================  ===========  ===========
Ports                                        Outside      Inside
===========================================  ===========  ===========
Streams (``s_code_``, ``m_resid_``,          3.4 ns       4.8 ns
``s_resid_``, ``s_prev_``, ``m_sample_``)
AXI4-Lite and ``irq``                        7.7 ns       9.0 ns
Scan ports, both modes                       25% of the   75% of the
                                             period       period
===========================================  ===========  ===========

4 Floorplan and supply
======================

The streams are on the west edge, toward the DMA engine. The AXI4-Lite
port, the interrupt, the clocks and the resets are on the north edge, and
the scan ports on the east edge. Signals use Metal1 to Metal5. The supply
pins are the block's TopMetal1 straps, and TopMetal2 is free for the chip.
The block's static IR drop is limited to 3% per rail. With ideal supplies
on its TopMetal1 pins and the workload's activity it measured 0.033% on
VDD and 0.031% on VSS (52.26 mW at the typical corner). In the chip the
grid's own drop adds to it, so the chip must share the total out between
the levels. The die is 2,340.80 by 1,671.86 um.

5 Sign-off state
================

The whole sign-off run of the frozen RTL passed every check, and the
project's own checks of ``make signoff`` passed with it (runs record "Run
signoff_freeze"). The README's table of targets against results gives its
figures. The hand-off views are built by ``make views`` from the final
database of that build.
