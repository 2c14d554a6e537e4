# ============================================================================
# path_groups.tcl   Worst setup path of each named path group
# ============================================================================

proc cells_of {patterns} {
    set found {}
    foreach pattern $patterns {
        set found [concat $found [get_cells -quiet $pattern]]
    }
    return $found
}

# One summary line a group of PATH_GROUPS (flow/settings.tcl) and the full
# path in the details file; extra arguments go to the timing queries, such
# as a corner
proc report_path_groups {summary_file details {query_options {}}} {
    global PATH_GROUPS
    set summary [open $summary_file w]
    file delete $details
    puts $summary [format "%-14s %9s  %-50s %s" group slack_ns startpoint endpoint]
    foreach {name from to} $PATH_GROUPS {
        set options $query_options
        if {$from ne "*"} {
            set starts [cells_of $from]
            if {![llength $starts]} {
                error "paths: $name starts nowhere ($from)"
            }
            lappend options -from $starts
        }
        if {$to ne "*"} {
            set ends [cells_of $to]
            if {![llength $ends]} {
                error "paths: $name ends nowhere ($to)"
            }
            lappend options -to $ends
        }
        set paths [find_timing_paths {*}$options -path_delay max -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            error "paths: no timed path in $name"
        }
        set path [lindex $paths 0]
        puts $summary [format "%-14s %9.3f  %-50s %s" $name [sta::time_sta_ui [$path slack]] \
                           [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
        puts "paths: $name [format %.3f [sta::time_sta_ui [$path slack]]]"
        report_checks {*}$options -path_delay max -group_path_count 1 -digits 3 \
            -fields {fanout capacitance} >> $details
    }
    close $summary
}
