# ============================================================================
# report_paths.tcl   Worst setup path of each named path group
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

load_stage place_detail
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

source flow/path_groups.tcl
report_path_groups $REPORTS_DIR/path_groups.rpt $REPORTS_DIR/path_groups_full.rpt

# ----------------------------------------------------------------------------
# Target
# ----------------------------------------------------------------------------

set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "paths: worst setup slack %.3f ns, target %.3f ns" $worst $SETUP_SLACK_TARGET]
if {$worst < $SETUP_SLACK_TARGET} {
    error "paths: the worst setup slack misses the target"
}
