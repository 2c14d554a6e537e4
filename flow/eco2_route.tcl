# ============================================================================
# eco2_route.tcl   Touched nets routed with all other wiring held
# ============================================================================

# A scratch session from the DEF: every net that the ECO does not touch
# becomes special wiring with its own shapes, so that the router sees it as
# fixed metal and cannot move it. Only the touched nets are routed, on
# Metal1 to Metal3, and their wiring is spliced into the patched DEF later.

source flow/settings.tcl
source flow/common.tcl

read_libraries
read_def $RESULTS_DIR/eco2_connect.def
set_wire_values

set block [ord::get_db_block]

# Release 2.0's wiring lies on the rows' grid, where the router moved the
# tracks during its route, while the DEF keeps the floorplan's tracks a
# fifth of a pitch away. New wiring goes onto the grid of the old.
set dbu  [$block getDefUnits]
set die  [$block getDieArea]
set row  [lindex [$block getRows] 0]
lassign [$row getOrigin] row_x row_y
foreach grid [$block getTrackGrids] {
    odb::dbTrackGrid_destroy $grid
}
foreach {layer x_pitch y_pitch} $TRACKS {
    set x_step [expr {round($x_pitch * $dbu)}]
    set y_step [expr {round($y_pitch * $dbu)}]
    set x_offset [expr {(($row_x - [$die xMin]) % $x_step) / double($dbu)}]
    set y_offset [expr {(($row_y - [$die yMin]) % $y_step) / double($dbu)}]
    make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset $x_offset -y_offset $y_offset
}

# Shortest wire segment that a branch may tap, um
set TAP_LENGTH 2.0

set touched [dict create]
set file [open $RESULTS_DIR/eco2_nets.txt]
foreach line [split [string trim [read $file]] "\n"] {
    dict set touched [lindex $line 0] [lrange $line 1 end]
}
close $file

# Names read from a DEF keep the escapes of their brackets
proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco2_route: instance $name not found"
    }
    return $inst
}

proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Branches of the nets that only gained pins
# ----------------------------------------------------------------------------

# The new pins go onto a branch net of their own, routed like a new net.
# Its other pin is the net's Metal2 or Metal3 segment nearest them, taken
# out of the held wiring; the branch is added to the net's wiring in the
# splice, where it lands on that segment.
set taps [open $RESULTS_DIR/eco2_taps.txt w]
set tap_segments [dict create]
set index 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    set name [plain_name $net]
    if {![dict exists $touched $name] || [lindex [dict get $touched $name] 0] ne "gained"} continue
    set branch [odb::dbNet_create $block eco2_branch_$index]
    $branch setSigType SIGNAL
    incr index
    set moved {}
    foreach {inst_name pin} [lrange [dict get $touched $name] 1 end] {
        lappend moved [[find_inst $inst_name] findITerm $pin]
    }
    set x 0
    set y 0
    foreach iterm $moved {
        lassign [centre $iterm] ix iy
        set x [expr {$x + $ix / double([llength $moved])}]
        set y [expr {$y + $iy / double([llength $moved])}]
    }

    set best ""
    set best_distance 1e30
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {$layer ni {Metal2 Metal3}} continue
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        lassign $box x0 y0 x1 y1
        if {max($x1 - $x0, $y1 - $y0) < $TAP_LENGTH * $dbu} continue
        set distance [expr {abs(($x0 + $x1) / 2.0 - $x) + abs(($y0 + $y1) / 2.0 - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $layer {*}$box]
        }
    }
    if {$best eq ""} {
        error "eco2_route: $name has no Metal2 or Metal3 segment to tap"
    }
    lassign $best layer x0 y0 x1 y1
    set bterm [odb::dbBTerm_create $branch ${name}_tap]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
    dict lappend tap_segments $name $best

    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $branch
    }
    puts $taps "$name [$branch getName] $best"
    dict set touched [$branch getName] branch
}
close $taps

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------

set held {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [plain_name $net]
    if {[dict exists $touched $name] && [lindex [dict get $touched $name] 0] ne "gained"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set box [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {[dict exists $tap_segments $name] && $box in [dict get $tap_segments $name]} continue
                odb::dbSBox_create $swire [$shape getTechLayer] {*}[lrange $box 1 end] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held $net
}
puts "eco2_route: [llength $held] nets held as special wiring, [dict size $touched] nets to route"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Metal4 and above are never changed by this release
set eco_min_layer Metal2
set eco_max_layer Metal3
set_routing_layers -signal $eco_min_layer-$eco_max_layer
set_global_routing_layer_adjustment $eco_min_layer-$eco_max_layer 0.3
# No cell may be added: the router's antenna cure, which places diodes, is
# left out, and the antennas are checked on the spliced layout
set cells_before [llength [$block getInsts]]
global_route -guide_file $RESULTS_DIR/eco2_route.guide -verbose
detailed_route -output_drc $REPORTS_DIR/eco2_route_drc.rpt \
    -bottom_routing_layer Metal1 -top_routing_layer $eco_max_layer \
    -droute_end_iter 64 -skip_antennas -verbose 1
if {[llength [$block getInsts]] != $cells_before} {
    error "eco2_route: the route added [expr {[llength [$block getInsts]] - $cells_before}] cells"
}

set routed 0
foreach net [$block getNets] {
    if {[dict exists $touched [plain_name $net]] && [$net getWire] ne "NULL"} {
        incr routed
    }
}

# The held nets go back to plain, unrouted nets: only the touched nets'
# wiring is read from this DEF, and some held shapes have no DEF form
foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}
write_def $RESULTS_DIR/eco2_route.def
puts "eco2_route: $routed touched nets carry wiring"
