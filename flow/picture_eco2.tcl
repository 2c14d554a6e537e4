# ============================================================================
# picture_eco2.tcl   The ECO's touched nets around the register bank
# ============================================================================

source flow/settings.tcl

set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/eco2"}]
set picture $::env(PICTURE_FILE)

read_lef $TECH_LEF
read_lef $SC_LEF
foreach master $SRAM_MASTERS {
    read_lef $SRAM_DIR/lef/$master.lef
}
read_def $results/final.def

# Only the touched nets keep their wiring in this session, so that they
# stand out; the cells stay in view
set touched [dict create]
set file [open $results/eco2_nets.txt]
foreach line [split [string trim [read $file]] "\n"] {
    dict set touched [lindex $line 0] 1
}
close $file
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $touched [string map {\\ ""} [$net getName]]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# The region of the register bank and the four used groups, 1 um a pixel
save_image -area {60 1290 720 1673} -resolution 1.0 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $picture
