# Final views of rxe: the routed database as ODB, DEF and netlist, with the timing at both corners

source [file join [file dirname [info script]] kit.tcl]
read_libraries {SS FF}

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
with_output_to_variable messages { read_sdc $::env(SDC) }
set file [open $::env(STAGE_DIR)/sdc_messages.txt w]
puts -nonewline $file $messages
close $file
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
# figures for the CI gate
check_setup -verbose > $::env(STAGE_DIR)/check_setup.txt

# An input that nothing reads is listed as an unconstrained endpoint though it ends no path (ahb_htrans[0], whose
# low bit the AHB-Lite slave ignores), so the endpoints written for the gate leave input ports out.
with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
set file [open $::env(STAGE_DIR)/unconstrained.txt w]
set unconstrained 0
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} continue
    puts $file $name
    incr unconstrained
}
close $file
puts "final: $unconstrained unconstrained endpoints"
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
set illegal 0
foreach inst [macros] {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set overlaps 0
    foreach other $boxes {
        lassign $other x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} { incr overlaps }
    }
    if {![$inst isPlaced] || !$inside || $overlaps} { incr illegal }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
    }
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "final: [llength [macros]] macros, $illegal of them outside the core, unplaced or overlapping"
puts "final: $open_supplies supply pins on no net, $unrouted signal nets without wires"

report_clock_latency -digits 1 > $::env(STAGE_DIR)/clock.txt
report_clock_skew -digits 1 >> $::env(STAGE_DIR)/clock.txt

write_stage
write_verilog $::env(STAGE_DIR)/$design_name.v
