# Placement of rxe: global placement, scan stitching, repair and legalisation

source [file join [file dirname [info script]] kit.tcl]
read_libraries

read_db $::env(INPUT_DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# The flow leaves scan_en free, so that repair buffers its tree and times the shift paths with the rest. scan_mode
# stays low, or the reset bypass would be timed at the functional clock.
unset_case_analysis [get_ports scan_en]

pad_crowded_masters
global_placement -density $place_density -timing_driven -routability_driven

source [file join [file dirname [info script]] scan_stitch.tcl]
global_placement -density $place_density -timing_driven -routability_driven -incremental

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
pad_crowded_masters
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
pad_crowded_masters
detailed_placement
check_placement
global_connect

# functional mode again for the figures
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_design_area
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name] || [[$inst getMaster] isBlock]} continue
    incr cells
    if {[string match *_SL $name]} { incr slvt }
}
puts [format "place: %d cells, %.1f%% of them SLVT" $cells [expr {100.0 * $slvt / $cells}]]
puts [format "place: worst slack %.1f ps, total negative slack %.0f ps" [worst_slack -max] [total_negative_slack -max]]
report_checks -path_delay max -group_path_count 20 -format end > $::env(STAGE_DIR)/paths_end.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $::env(STAGE_DIR)/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.txt

write_stage
write_verilog $::env(STAGE_DIR)/$design_name.v
