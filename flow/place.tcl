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

# A level may keep the AHB-Lite slave in a box under its pins (register_port_box, um: x0 y0 x1 y1). Its registers are
# most of fab_clk's sinks, so the box keeps that tree short and its port registers' arrivals near 1.0's.
if {[info exists register_port_box]} {
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block register_port]
    $region setRegionType INCLUSIVE
    lassign [lmap value $register_port_box {expr {round($value * $scale)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set members 0
    foreach inst [$block getInsts] {
        if {[string match u_ahb.* [$inst getName]]} {
            $region addInst $inst
            incr members
        }
    }
    puts "place: $members cells of the AHB-Lite slave kept in $register_port_box"
}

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
