# Final views of rxe: the routed database as ODB, DEF and netlist, with the timing at both corners

source [file join [file dirname [info script]] kit.tcl]
read_libraries {SS FF}

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
foreach corner {SS FF} {
    report_checks -path_delay max -corner $corner -group_path_count 20 -format end > $::env(STAGE_DIR)/setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 20 -format end > $::env(STAGE_DIR)/hold_$corner.txt
    with_output_to_variable latency { report_clock_latency -clock core_clk -corner $corner -digits 1 }
    regexp {([-\d.]+)\s+([-\d.]+) latency} $latency -> early late
    puts [format "final: %s setup worst %.1f ps, hold worst %.1f ps, core_clk at the registers from %s to %s ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] $early $late]
}
set sinks [clock_sinks core_clk]
foreach corner {SS FF} {
    lassign [clock_figures $sinks $corner] insertion skew early
    puts [format "final: core_clk at %s, insertion %.1f ps, skew %.1f ps at %d register and SRAM pins (earliest early arrival %.1f ps)" \
        $corner $insertion $skew [llength $sinks] $early]
}
report_clock_latency -digits 1 > $::env(STAGE_DIR)/clock.txt
report_clock_skew -digits 1 >> $::env(STAGE_DIR)/clock.txt

write_stage
write_verilog $::env(STAGE_DIR)/rxe.v
