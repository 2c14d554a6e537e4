# ============================================================================
# timing_paths.tcl   Worst path of every endpoint, one corner and mode
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl

set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set sdc    [dict get [list func $SDC_FUNC shift $SDC_SHIFT] $mode]

# ----------------------------------------------------------------------------
# One corner alone
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
    read_liberty $LIB_SLOW
    set suffix slow_1p08V_125C
    set delay  max
} else {
    read_liberty $LIB_FAST
    set suffix fast_1p32V_m55C
    set delay  min
}
foreach master $SRAM_MASTERS {
    read_liberty $SRAM_DIR/lib/${master}_$suffix.lib
}
read_db $RESULTS_DIR/final.odb

# Recovery, removal and clock gating checks too
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled     1

# The constraints measure the mean clock arrival for the port budgets, so
# the SPEF is read before them: read only after, it moved the hold of the
# scan and stream inputs by up to 10 ps. It is read again after them, since
# the timer keeps each net's reduced model from that measurement and a
# later load would not reach it
set spef $RESULTS_DIR/parasitics/final.$corner.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ----------------------------------------------------------------------------
# Output budgets as sign-off times them
# ----------------------------------------------------------------------------

# Sign-off's timer counts an output delay from the late clock arrival at its
# reference pin for setup and from the early one for hold, and credits no
# clock path that the launching register shares with that pin. This timer
# takes the opposite arrival and credits the shared path, which read the
# setup of release 2.0's outputs up to 76 ps more pessimistic. Each such
# delay is therefore stated again against the clock's edge, with the
# reference pin's own arrival as the latency that it includes
proc note_output_delay {args} {
    lappend ::output_delays $args
}

proc object_names {names} {
    return $names
}

# Delays as the timer resolved them, each with its reference pin
set resolved $REPORTS_DIR/timing_paths_${mode}_$corner.sdc
write_sdc -no_timestamp -digits 6 $resolved
set reader [interp create -safe]
foreach command {get_clocks get_ports get_pins} {
    $reader alias $command object_names
}
$reader alias set_output_delay note_output_delay
set output_delays {}
set file [open $resolved]
foreach line [split [string map [list "\\\n" " "] [read $file]] "\n"] {
    if {[string match "set_output_delay *" $line]} {
        $reader eval $line
    }
}
close $file
interp delete $reader

# New values: the delay less the reference pin's late latency (max) or
# early latency (min)
set restated {}
foreach budget $output_delays {
    set at [lsearch -exact $budget -reference_pin]
    if {$at < 0} continue
    set value [lindex $budget 0]
    set ports [lindex $budget end]
    set clock [lindex $budget [lsearch -exact $budget -clock]+1]
    set pin   [get_pins [lindex $budget $at+1]]
    if {"-clock_fall" in $budget} {
        error "timing_paths: $ports count from a falling edge at a reference pin, which is not restated"
    }
    if {[llength [get_property $pin clocks]] != 1} {
        error "timing_paths: the reference pin of $ports has [llength [get_property $pin clocks]] clocks, not one"
    }
    set edges [lsearch -all -inline -regexp $budget {^-(rise|fall)$}]
    set sides [lsearch -all -inline -regexp $budget {^-(min|max)$}]
    if {![llength $sides]} {
        set sides {-min -max}
    }
    set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    foreach side $sides {
        set arrival [get_property $pin arrival_[string range $side 1 end]_rise]
        lappend restated [list $ports $clock [expr {$value - ($arrival - $edge)}] $side $edges]
    }
}

foreach pair [lsort -unique [lmap item $restated {lrange $item 0 1}]] {
    lassign $pair ports clock
    unset_output_delay -clock $clock [get_ports $ports]
}
foreach item $restated {
    lassign $item ports clock value side edges
    set_output_delay $value -clock $clock $side {*}$edges -source_latency_included \
        -network_latency_included -add_delay [get_ports $ports]
}

# ----------------------------------------------------------------------------
# Worst path of each endpoint: slack, endpoint, startpoint
# ----------------------------------------------------------------------------

set table $REPORTS_DIR/timing_paths_${mode}_$corner.tsv
set file  [open $table w]
set count 0
foreach timing_path [find_timing_paths -path_delay $delay -group_path_count 10000000 \
                         -endpoint_path_count 1 -sort_by_slack] {
    puts $file [format "%.6f\t%s\t%s" [get_property $timing_path slack] \
                    [get_full_name [get_property $timing_path endpoint]] \
                    [get_full_name [get_property $timing_path startpoint]]]
    incr count
}
close $file

puts "timing_paths: $mode mode, $corner corner alone, $count endpoints, worst $delay slack\
      [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd $delay]]] ns,\
      [llength $restated] output delays counted from their reference pins' own arrival"
