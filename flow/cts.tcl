# Clock trees of rxe, with the SRAMs on the register tree, then setup and hold repair

source [file join [file dirname [info script]] kit.tcl]
read_libraries {SS FF}

read_db $::env(INPUT_DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_trunk_layers
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]

# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of their registers, so their
# clock pins leave the net while the tree is built and join the register tree afterwards.
set memories {}
foreach inst [macros] {
    lappend memories $inst
    [$inst findITerm clk] disconnect
}

# The tree starts at the southwest pin, and the nets above the leaves route on M6 and M7 only. A trunk of our own
# ahead of the tree builder, with the nets behind the clock gates listed for it, left the gated registers up to 250 ps
# behind the others, so the builder lays the trunk too and balances the gated branches with the rest.
clock_tree_synthesis -buf_list $clock_tree_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net one level above the nearest leaf of the
# ungated tree, so that it is clocked with the registers around it.
set leaves {}
set nets [list [[$block findBTerm core_clk] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[single_input [$inst getMaster]]} {
            lappend nets [[$inst findITerm Y] getNet]
        } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
            lappend leaves $current
            break
        }
    }
}
set leaves [lsort -unique $leaves]
set buffer_master [[ord::get_db] findMaster $clock_sram_buffer]
set index 0
foreach inst $memories {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set nearest 1e12
    foreach leaf $leaves {
        foreach iterm [$leaf getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $nearest} { set nearest $distance; set driver [$iterm getInst] }
        }
    }
    set box [$inst getBBox]
    set outward [expr {$x - [$box xMin] < [$box xMax] - $x ? -[$block getDbUnitsPerMicron] * 2 : [$block getDbUnitsPerMicron]}]
    set buffer [odb::dbInst_create $block $buffer_master "clock_sram_$index"]
    set net [odb::dbNet_create $block "clock_sram_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    $buffer setLocation [expr {$x + $outward}] $y
    $buffer setPlacementStatus PLACED
    incr index
}
puts "cts: [llength $memories] SRAMs clocked from the ungated tree's last level but one"

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
# Hold buffers are weak, and a few on long wires came out over the slew limit at sign-off's extraction.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
pad_crowded_masters
detailed_placement
check_placement
global_connect

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_clock_latency -digits 1 > $::env(STAGE_DIR)/clock.txt
report_clock_skew -digits 1 >> $::env(STAGE_DIR)/clock.txt
foreach clock {core_clk fab_clk} {
    with_output_to_variable latency { report_clock_latency -clock $clock -corner SS -digits 1 }
    regexp {([-\d.]+)\s+([-\d.]+) latency} $latency -> early late
    puts "cts: $clock reaches its registers at SS from $early to $late ps, with derates"
}
foreach corner {SS FF} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end > $::env(STAGE_DIR)/setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end > $::env(STAGE_DIR)/hold_$corner.txt
}
puts [format "cts: setup worst %.1f ps, total %.0f ps; hold worst %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

write_stage
write_verilog $::env(STAGE_DIR)/rxe.v
