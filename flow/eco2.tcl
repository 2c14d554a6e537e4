# ============================================================================
# eco2.tcl   ECO 2 connections on release 2.0's routed database
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

read_liberties
read_db $::env(ECO_START)/final.odb
source $::env(ECO_PLAN)

set block [ord::get_db_block]
set touched [dict create]
set left    [dict create]
set gained  [dict create]

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco2_* $name]} {
            error "eco2: frozen net $name not found"
        }
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    return $net
}

# Moves one pin onto a net; the nets it leaves and joins are touched
proc eco_connect {inst_name pin net_name} {
    global touched left gained
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco2: instance $inst_name not found"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco2: $inst_name has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        dict set left [$old getName] 1
        set keep [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $keep
    }
    set net [eco_net $net_name]
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $keep
    dict set touched $net_name 1
    dict lappend gained $net_name "$inst_name $pin"
}

# ----------------------------------------------------------------------------
# Spare gates
# ----------------------------------------------------------------------------

foreach gate $ECO_GATES {
    lassign $gate inst_name pins
    if {![string match spare_* $inst_name]} {
        error "eco2: $inst_name is not a spare cell"
    }
    set inst [$block findInst $inst_name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || ![string match spare_* [$net getName]]} {
            error "eco2: $inst_name/$pin is not on a tie net"
        }
        if {![dict exists $pins $pin]} {
            error "eco2: the plan leaves $inst_name/$pin on its tie net"
        }
    }
    # Spares are kept from repair by dont_touch, which also bars the edit
    $inst setDoNotTouch 0
    dict for {pin net_name} $pins {
        eco_connect $inst_name $pin $net_name
    }
    $inst setDoNotTouch 1
    puts "eco2: $inst_name ([[$inst getMaster] getName]) $pins"
}

# ----------------------------------------------------------------------------
# Frozen pins onto new nets
# ----------------------------------------------------------------------------

foreach rewire $ECO_REWIRES {
    lassign $rewire inst_name pin net_name old_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {[[$iterm getNet] getName] ne $old_name} {
        error "eco2: $inst_name/$pin is on [[$iterm getNet] getName], not $old_name"
    }
    eco_connect $inst_name $pin $net_name
    puts "eco2: $inst_name/$pin moved from $old_name to $net_name"
}

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

# A new net and a net that lost a pin are routed anew. A frozen net that
# only gained pins keeps its wiring, which may run on Metal4 and Metal5, and
# gets a branch from its nearest pin. A net that lost a pin must lie below
# Metal4, or the upper masks would change.
set upper_layers {Metal4 Metal5 TopMetal1 TopMetal2}
set file [open $RESULTS_DIR/eco2_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {[$net isSpecial]} {
        error "eco2: touched net $name is a supply or special net"
    }
    set wire [$net getWire]
    if {[string match eco2_* $name]} {
        set kind new
    } elseif {[dict exists $left $name]} {
        set kind rerouted
    } else {
        set kind gained
    }
    if {$kind eq "rerouted" && $wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia] && [[$shape getTechLayer] getName] in $upper_layers} {
                error "eco2: $name loses a pin and has wiring on [[$shape getTechLayer] getName]"
            }
        }
        odb::dbWire_destroy $wire
    }
    set pins {}
    if {$kind eq "gained"} {
        set pins [join [dict get $gained $name]]
    }
    puts $file [string trim "$name $kind $pins"]
    puts "eco2: net $name $kind, [llength [$net getITerms]] pins"
}
close $file

# Every unused spare stays tied, and the spare flops stay unused
set spares_used 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "eco2: $name/[[$iterm getMTerm] getName] is open"
        }
    }
    if {[lsearch -index 0 $ECO_GATES $name] >= 0} {
        incr spares_used
    }
}

write_db  $RESULTS_DIR/eco2_connect.odb
write_def $RESULTS_DIR/eco2_connect.def
puts "eco2: $spares_used spare gates used, [dict size $touched] nets touched"
