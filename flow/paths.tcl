# Failing setup endpoints of a stage's database at SS in the functional mode, for the run records: the table of
# scripts/path_table.tcl. A placed database is timed with estimated wires and ideal clocks, as the placement stage
# times it; a routed one (ROUTED=1) with extracted wires and its clock tree, as the final stage times it.

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] .. scripts path_table.tcl]
read_libraries {SS}

read_db $::env(INPUT_DB)
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]
set ::clock_tree_built $routed
read_sdc $::env(SDC)
source $platform/setRC.tcl
if {$routed} {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}
# SLACK_MAX lists the endpoints under that slack in ps as well, for the margins of the groups that pass.
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0.0}]
set count [write_path_table $::env(OUT) $slack_max]
puts [format "paths: %s, %d endpoints under %s ps at SS, worst %.1f ps, total %.1f ps" [file tail $::env(INPUT_DB)] $count $slack_max \
    [worst_slack -max] [total_negative_slack -max]]
