# ============================================================================
# eco_spef.tcl   Timing ECO on the parasitics of each corner
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl

set ROUTE_THREADS      8
set_thread_count $ROUTE_THREADS

load_corner_stage eco
unset_case_analysis [get_ports scan_en]
set_dont_use $DONT_USE_CELLS

# The first ECO times every corner on nominal wires. This one works on the
# corners' own parasitics, with the slow corner's extra capacitance
set spef_dir $RESULTS_DIR/parasitics
read_spef -corner slow $spef_dir/eco.slow.spef
read_spef -corner fast $spef_dir/eco.fast.spef
report_corners eco_spef_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The late paths of the decoder loop run through single-drive gates with
# 1 to 1.5 ns edges on long wires. A slew bound for the repair alone, under
# the kit's limit, sizes these up before the setup repair
set ECO_SPEF_MAX_SLEW      0.75
set ECO_SPEF_SETUP_MARGIN  0.05
set ECO_SPEF_HOLD_MARGIN   0.03

remove_fillers
global_route -start_incremental
set_max_transition $ECO_SPEF_MAX_SLEW [current_design]
repair_design
# Small steps only and no cell moves: a trial step of the full repair that
# was then taken back still cleared the wires of 1,644 nets, and their
# incremental route at 56% utilization cost 1.2 ns of detours
hook_repair_setup_failing $ECO_SPEF_SETUP_MARGIN 1
repair_timing -hold -hold_margin $ECO_SPEF_HOLD_MARGIN

# ----------------------------------------------------------------------------
# Constant outputs
# ----------------------------------------------------------------------------

# Output ports that a tie cell holds constant each get a tie cell of their
# own, beside the port. Sharing one, the chip's load on all of them would
# add up on a single tie output, over its capacitance limit. A port left
# on a net named after another port reads as two drivers on one net
set block [ord::get_db_block]
set port_ties 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set source [$net getFirstOutput]
    if {$source eq "NULL"} continue
    set master [[$source getInst] getMaster]
    if {![string match sg13g2_tie* [$master getName]]} continue
    set pin  [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]

    # The port whose name the tie net carries stays on it, and its tie cell
    # moves beside it
    if {[$bterm getName] eq [$net getName]} {
        [$source getInst] setLocation $x $y
        [$source getInst] setPlacementStatus PLACED
        continue
    }
    if {[llength [$net getBTerms]] + [llength [$net getITerms]] <= 2} continue

    # Instance and net names differ, since a netlist cannot give both one name
    set name [string map {[ _ ] ""} [$bterm getName]]
    set tie [odb::dbInst_create $block $master port_tie_$name]
    set tie_net [odb::dbNet_create $block ${name}_tied]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $tie_net
        }
    }
    $bterm disconnect
    $bterm connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    incr port_ties
}
puts "eco_spef: $port_ties constant outputs given a tie cell of their own"
connect_supplies
detailed_placement
check_placement -verbose
report_corners eco_spef_repaired
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route, fill and checks
# ----------------------------------------------------------------------------

detailed_route -output_drc $REPORTS_DIR/eco_spef_drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1

filler_placement $FILL_CELLS
connect_supplies
check_placement -verbose
check_supplies

puts "eco_spef: [hook_check_wiring] wiring faults"
detailed_route -check_only -output_drc $REPORTS_DIR/final_drc.rpt
check_antennas
report_design_area

# The database is written before extraction, which drops the router's
# patches
save_stage eco_spef
