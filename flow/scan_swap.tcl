# ============================================================================
# scan_swap.tcl   Scan flops in place of plain flops
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

load_stage floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Shift enable net
# ----------------------------------------------------------------------------

set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The twins have two pins more, so each flop is made anew under its own
# name with its connections. The scan data pin stays open until the stitch
array set twin $SCAN_CELLS
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists twin($master)]} continue
    set name  [$inst getName]
    set pins  {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin($master)] $name]
    foreach {pin net} $pins {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm $SCAN_ENABLE_PIN] connect $enable_net
    if {$dont_touch} {
        $scan_inst setDoNotTouch 1
    }
    incr swapped
}
puts "scan: $swapped flops swapped"

if {$swapped == 0} {
    error "scan: no flop found to swap"
}

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------

# Synthesis ties the test enable of the gates that it infers low. Every gate
# must open in shift, so each one's test enable goes onto scan_en
set gates 0
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $CLOCK_GATE_CELL} continue
    incr gates
    set iterm [$inst findITerm SCE]
    if {[$iterm getNet] eq $enable_net} continue
    $iterm disconnect
    $iterm connect $enable_net
    incr moved
}
puts "scan: $gates clock gates, $moved test enables moved onto scan_en"

# Tie cells left without a load by the move
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list $SPARE_TIE_LOW $SPARE_TIE_HIGH]} continue
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
        puts "scan: [$inst getName] drives nothing now, removed"
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

save_stage scan_swap
