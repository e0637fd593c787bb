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

# clock gates
# The wrapper's ICGx1 took some 40 ps to drive the root of its branch, and two thirds of the registers sit behind a
# gate, so those branches set the insertion delay. Each gate becomes a stronger SLVT one before the tree is built.
set gate_master [[ord::get_db] findMaster $clock_gate_master]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { $inst swapMaster $gate_master }
}
pad_crowded_masters
detailed_placement

# The tree starts at the southwest pin, and the nets above the leaves route on M6 and M7 only. A trunk of our own
# ahead of the tree builder, with the nets behind the clock gates listed for it, left the gated registers up to 250 ps
# behind the others, so the builder lays the trunk too and balances the gated branches with the rest.
clock_tree_synthesis -buf_list $clock_tree_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# ungated leaf nets, and the cells that drive them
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
set drivers {}
foreach leaf [lsort -unique $leaves] {
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
}

estimate_parasitics -placement
set arrivals [lsort -real [lmap pin [clock_sinks core_clk] { lindex [clock_arrival $pin SS] 1 }]]
set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]

# Each SRAM gets a buffer of its own beside its clock pin. Its input joins the ungated tree at the input of one of the
# nearest leaf drivers or one level above, wherever the SRAM's late arrival comes nearest the registers' median. Its
# pin takes some 25 fF, as much as a whole cluster of registers, so it can't hang on a leaf net itself. The buffer
# and its net must not share a name: a SPEF reader takes the net's inner nodes for pins of the instance then.
set buffer_master [[ord::get_db] findMaster $clock_sram_buffer]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach inst $memories {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set box [$inst getBBox]
    set outward [expr {$x - [$box xMin] < [$box xMax] - $x ? -2 * $dbu : $dbu}]
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$index"]
    $buffer setLocation [expr {$x + $outward}] $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clock_sram_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net

    set nearest [lsort -real -index 0 [lmap driver $drivers {
        lassign [$driver getLocation] driver_x driver_y
        list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $driver
    }]]
    set taps {}
    foreach entry [lrange $nearest 0 [expr {$clock_sram_taps - 1}]] {
        set tap [[[lindex $entry 1] findITerm A] getNet]
        lappend taps $tap
        foreach iterm [$tap getITerms] {
            if {[$iterm isOutputSignal] && [single_input [[$iterm getInst] getMaster]]} {
                lappend taps [[[$iterm getInst] findITerm A] getNet]
            }
        }
    }
    set best ""
    foreach tap [lsort -unique $taps] {
        [$buffer findITerm A] connect $tap
        estimate_parasitics -placement
        set miss [expr {abs([lindex [clock_arrival [get_pins [$inst getName]/clk] SS] 1] - $target)}]
        if {$best eq "" || $miss < $best_miss} { set best $tap; set best_miss $miss }
    }
    [$buffer findITerm A] connect $best
    puts [format "cts: %s from %s, %.1f ps off the median" [$inst getName] [$best getName] $best_miss]
    incr index
}
puts [format "cts: %d SRAMs clocked from the ungated tree, registers' median late arrival %.1f ps at SS" \
    [llength $memories] $target]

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
set sinks [clock_sinks core_clk]
foreach corner {SS FF} {
    lassign [clock_figures $sinks $corner] insertion skew early
    puts [format "cts: core_clk at %s, insertion %.1f ps, skew %.1f ps at %d register and SRAM pins (earliest early arrival %.1f ps)" \
        $corner $insertion $skew [llength $sinks] $early]
}
foreach corner {SS FF} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end > $::env(STAGE_DIR)/setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end > $::env(STAGE_DIR)/hold_$corner.txt
}
puts [format "cts: setup worst %.1f ps, total %.0f ps; hold worst %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

write_stage
write_verilog $::env(STAGE_DIR)/$design_name.v
