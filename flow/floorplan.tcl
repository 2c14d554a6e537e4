# ============================================================================
# floorplan.tcl   Outline, SRAM placement, pins and tracks
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_libraries
read_verilog $RESULTS_DIR/synth.v
link_design $DESIGN_NAME
read_sdc $SDC_FUNC

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

# Cell area now, and what the scan twins will add
array set twin $SCAN_CELLS
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[info exists twin($name)]} {
        set scan_master [[ord::get_db] findMaster $twin($name)]
        set scan_area [expr {$scan_area + ([$scan_master getWidth] - [$master getWidth])
                             * [$master getHeight] / double($dbu * $dbu)}]
        incr flops
    }
}

set core_area   [expr {($PLACED_CELL_AREA + $macro_area) / ($CORE_UTILIZATION / 100.0)}]

# Die of the given aspect, core a margin inside it
set ratio       $DIE_ASPECT_RATIO
set margin      $CORE_MARGIN
set linear      [expr {2.0 * $margin * (1.0 + $ratio)}]
set constant    [expr {4.0 * $margin * $margin - $core_area}]
set die_height  [expr {($linear + sqrt($linear * $linear - 4.0 * $ratio * $constant)) / (2.0 * $ratio)}]
set core_height [expr {$die_height - 2.0 * $margin}]
set core_width  [expr {$ratio * $die_height - 2.0 * $margin}]

foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $PLACE_SITE] ne "NULL"} {
        set site [$lib findSite $PLACE_SITE]
    }
}
set site_width  [expr {[$site getWidth]  / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]
set rows        [expr {int(round($core_height / $row_height))}]
set sites       [expr {int(round($core_width  / $site_width))}]

puts [format "floorplan: netlist %.0f um2, scan %.0f um2 on %d flops, placed at freeze %.0f um2, macros %.0f um2" \
          $cell_area $scan_area $flops $PLACED_CELL_AREA $macro_area]
puts [format "floorplan: core %.0f um2 at %d%%, %d rows of %d sites" \
          $core_area $CORE_UTILIZATION $rows $sites]

initialize_floorplan -site $PLACE_SITE -rows $rows -sites $sites -core_space $CORE_MARGIN

set core   [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die    [$block getDieArea]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" \
          [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
          [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

foreach {layer x_pitch y_pitch} $TRACKS {
    make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset 0 -y_offset 0
}
hook_align_tracks

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

proc snap {value step origin} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

proc macro_size {master} {
    global dbu
    set cell [[ord::get_db] findMaster $master]
    list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]
}

set roles [macro_roles]
foreach {role master pattern place orientation} $MACRO_PLACEMENT {
    set role_inst($role) [dict get $roles $role]
    set role_size($role) [macro_size $master]
    set role_orient($role) $orientation
}

# Corners and stacks at the east edge
lassign $role_size(weight_0) weight_width weight_height
lassign $role_size(carry_1)  carry_width  carry_height
lassign $role_size(line_0)   line_width   line_height
lassign $role_size(accumulator) accumulator_width accumulator_height

set location(weight_0)    [list [expr {$core_x1 - $weight_width}] [expr {$core_y1 - $weight_height}]]
set location(weight_1)    [list [expr {$core_x1 - $weight_width}] \
                               [expr {$core_y1 - 2 * $weight_height - $MACRO_CHANNEL}]]
set location(carry_1)     [list [expr {$core_x1 - $carry_width}] $core_y0]
set location(carry_0)     [list [expr {$core_x1 - $carry_width}] \
                               [expr {$core_y0 + $carry_height + $MACRO_CHANNEL}]]
set location(line_0)      [list $core_x0 $core_y0]
set location(line_1)      [list [expr {$core_x0 + $line_width + 2 * $MACRO_HALO_OTHER}] $core_y0]

# Accumulator west of the centre, clear of the weight SRAM
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set accumulator_x [expr {min($centre_x - $accumulator_width,
                             $core_x1 - $weight_width - 2 * $MACRO_HALO_OTHER - $accumulator_width)}]
set location(accumulator) [list $accumulator_x [expr {$core_y1 - $accumulator_height}]]

# The east stacks must leave room for logic between them
set stack_gap [expr {[lindex $location(weight_1) 1] - ([lindex $location(carry_0) 1] + $carry_height)}]
if {$stack_gap < 2 * $MACRO_HALO_PINS + 20} {
    error [format "floorplan: the east stacks leave %.1f um between them" $stack_gap]
}

foreach role [array names role_inst] {
    lassign $location($role) x y
    set x [snap $x $site_width $core_x0]
    set y [snap $y $row_height $core_y0]
    # Snapped down to the site and row grid, so a macro meant flush with the
    # top or right edge may stand up to one row or site inside it
    place_macro -macro_name $role_inst($role) -location [list $x $y] \
        -orientation $role_orient($role) -exact
    set inst [$block findInst $role_inst($role)]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-12s %-60s %s at %.2f %.2f" $role $role_inst($role) $role_orient($role) $x $y]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows stop the narrow keep-out short of every SRAM, and a placement
# blockage widens it on the pin edge
cut_rows -halo_width_x $MACRO_HALO_OTHER -halo_width_y $MACRO_HALO_OTHER

set extra [expr {round(($MACRO_HALO_PINS - $MACRO_HALO_OTHER) * $dbu)}]
set halo  [expr {round($MACRO_HALO_OTHER * $dbu)}]
foreach role [array names role_inst] {
    set inst [$block findInst $role_inst($role)]
    set box  [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    if {[$inst getOrient] eq "R0"} {
        set y1 [expr {[$box yMin] - $halo}]
        set y0 [expr {$y1 - $extra}]
    } else {
        set y0 [expr {[$box yMax] + $halo}]
        set y1 [expr {$y0 + $extra}]
    }
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# Ordered buses share an edge stretch in proportion to their pin counts
proc pin_stretch {edge begin end patterns} {
    set counts {}
    set total 0
    foreach pattern $patterns {
        set names [lsort -dictionary [ports_of [list $pattern]]]
        lappend counts [llength $names]
        incr total [llength $names]
    }
    set at $begin
    set step [expr {($end - $begin) / double($total)}]
    foreach pattern $patterns count $counts {
        set next [expr {$at + $count * $step}]
        set names [lsort -dictionary [ports_of [list $pattern]]]
        if {$edge eq "left"} {
            # Bit 0 of each bus at its north end
            set names [lreverse $names]
        }
        set_io_pin_constraint -pin_names $names \
            -region [format "%s:%.2f-%.2f" $edge [expr {min($at, $next)}] [expr {max($at, $next)}]]
        set_io_pin_constraint -pin_names $names -group -order
        set at $next
    }
}

# North: the field west of the accumulator's keep-out
set accumulator_box [[$block findInst $role_inst(accumulator)] getBBox]
set north_end [expr {[$accumulator_box xMin] / double($dbu) - $MACRO_HALO_OTHER - 5.0}]
set_io_pin_constraint -pin_names [ports_of $PINS_NORTH] \
    -region [format "top:%.2f-%.2f" [expr {$core_x0 + 5.0}] $north_end]

# West: pass 1 on the north half, pass 2 from the middle down to line SRAM 0
set line_box [[$block findInst $role_inst(line_0)] getBBox]
set west_low  [expr {[$line_box yMax] / double($dbu) + $MACRO_HALO_PINS + 5.0}]
set west_mid  [expr {$die_y1 / 2.0}]
set west_high [expr {$core_y1 - $accumulator_height / 2.0}]
pin_stretch left $west_high $west_mid $PINS_WEST_NORTH
pin_stretch left $west_mid  $west_low $PINS_WEST_SOUTH

# East: scan between the two stacks
set weight_box [[$block findInst $role_inst(weight_1)] getBBox]
set carry_box  [[$block findInst $role_inst(carry_0)] getBBox]
set east_low  [expr {[$carry_box yMax] / double($dbu) + $MACRO_HALO_PINS + 5.0}]
set east_high [expr {[$weight_box yMin] / double($dbu) - $MACRO_HALO_PINS - 5.0}]
set_io_pin_constraint -pin_names [ports_of $PINS_EAST] \
    -region [format "right:%.2f-%.2f" $east_low $east_high]

place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------

check_macros
save_stage floorplan
