# Routing of rxe: global route, repair on its wires, detailed route, fill and extraction

source [file join [file dirname [info script]] kit.tcl]
read_libraries {SS FF}

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_trunk_layers
unset_case_analysis [get_ports scan_en]

# The trunk, every clock net that drives no register or macro clock pin, keeps to M6 and M7, so that no run of it
# lies lower. That takes in the nets into the clock gates.
set trunk_nets [clock_trunk_nets]
puts "route: [llength $trunk_nets] clock trunk nets"
hook trunk_layers

global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
# Hold buffers are weak, and a few on long wires came out over the slew limit at sign-off's extraction.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
pad_crowded_masters
detailed_placement
global_route -end_incremental
check_placement

detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt \
    -bottom_routing_layer [lindex [split $routing_layers -] 0] -top_routing_layer $top_signal_layer

filler_placement $fill_masters
global_connect
check_placement

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set_case_analysis 0 [get_ports scan_en]
foreach corner {SS FF} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end > $::env(STAGE_DIR)/setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end > $::env(STAGE_DIR)/hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.txt
puts [format "route: setup worst %.1f ps, total %.0f ps; hold worst %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
puts "route: [reserved_track_intrusions] supply shapes on reserved tracks"

write_stage
write_verilog $::env(STAGE_DIR)/$design_name.v
