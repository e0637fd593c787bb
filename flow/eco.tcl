# ECO of rxe on the routed database: one round of timing repair where the extracted wires miss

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

# setup at SS, hold at FF and SS, functional mode
proc slack_figures {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
    set_case_analysis 0 [get_ports scan_en]
    list [worst_slack -max -corner SS] [worst_slack -min -corner FF] [worst_slack -min -corner SS]
}

proc show_figures {when figures} {
    lassign $figures setup hold_ff hold_ss
    puts [format "eco: %s, setup worst %.1f ps at SS, hold worst %.1f ps at FF and %.1f ps at SS" $when $setup $hold_ff $hold_ss]
}

# A level may close its last picoseconds by threshold voltage alone (eco_vt_swap_margin, ps): every LVT or RVT cell on
# a path that ends under that slack at SS, timed on the extracted wires, takes the SLVT master of the same name,
# footprint and pins, so no wire changes. Clock-tree cells keep theirs. Rounds repeat until no such path is left or
# a round swaps nothing, at most five.
proc swap_to_slvt {} {
    if {![info exists ::eco_vt_swap_margin]} return
    set block [ord::get_db_block]
    set swapped 0
    for {set round 0} {$round < 5} {incr round} {
        set now 0
        set ends [find_timing_paths -path_delay max -corner SS -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $::eco_vt_swap_margin]
        foreach end $ends {
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} continue
                set name [get_full_name [get_property $pin instance]]
                set inst [$block findInst $name]
                if {$inst eq "NULL"} { error "eco: no instance $name in the database" }
                set master [[$inst getMaster] getName]
                if {![regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base]} continue
                set clock 0
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
                }
                if {$clock} continue
                set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
                if {$faster eq "NULL"} continue
                $inst swapMaster $faster
                incr now
            }
        }
        if {!$now} break
        incr swapped $now
    }
    puts [format "eco: %d cells swapped to SLVT in %d rounds on paths under %s ps at SS, worst setup now %.1f ps" \
        $swapped $round $::eco_vt_swap_margin [worst_slack -max -corner SS]]
}

# A level may mend its clock tree in the round, on the extracted wires: eco_clock_slew_limit (ps) gives the largest
# tree buffer to every smaller one whose output slews over it at SS, and eco_clock_root_master swaps the root buffer
# (the cell that the clock port drives), which moves every register's arrival alike. Both are chosen here and made
# after the netlist is noted, so the round places and routes the changed cells again.
proc clock_fixes {} {
    set fixes {}
    set block [ord::get_db_block]
    if {[info exists ::eco_clock_slew_limit]} {
        set largest [lindex $::clock_tree_buffers end]
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {$master ni [lrange $::clock_tree_buffers 0 end-1]} continue
            set output [$inst findITerm Y]
            if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
            with_output_to_variable text { report_slews -corner SS -digits 3 [get_pins [$inst getName]/Y] }
            if {![regexp {\^\s+([-\d.]+):([-\d.]+)\s+v\s+([-\d.]+):([-\d.]+)\s*$} $text -> low_rise high_rise low_fall high_fall]} {
                error "eco: no slew at [$inst getName]/Y in: [string trim $text]"
            }
            set slew [expr {max($high_rise, $high_fall)}]
            if {$slew > $::eco_clock_slew_limit} {
                lappend fixes [$inst getName] $largest
                puts [format "eco: clock buffer %s (%s) slews %.1f ps at SS, over %s ps: %s" [$inst getName] $master $slew \
                    $::eco_clock_slew_limit $largest]
            }
        }
    }
    if {[info exists ::eco_clock_root_master]} {
        set roots {}
        foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend roots [[$iterm getInst] getName] }
        }
        if {[llength $roots] != 1} { error "eco: core_clk drives [llength $roots] cells, not one root buffer" }
        lappend fixes [lindex $roots 0] $::eco_clock_root_master
        puts "eco: clock root [lindex $roots 0] ([[[$block findInst [lindex $roots 0]] getMaster] getName]): $::eco_clock_root_master"
    }
    return $fixes
}

# A level may take out the tree buffer that feeds one of its clock gates alone (eco_clock_gate_feeds, the gates'
# instance names), so that the gate's branch arrives earlier by that buffer's delay. The gate then takes the buffer's
# input net.
proc gate_feeds {} {
    set feeds {}
    if {![info exists ::eco_clock_gate_feeds]} { return $feeds }
    set block [ord::get_db_block]
    foreach name $::eco_clock_gate_feeds {
        set gate [$block findInst $name]
        if {$gate eq "NULL"} { error "eco: no clock gate $name" }
        set net [[$gate findITerm CLK] getNet]
        set drivers {}
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr sinks }
        }
        if {[llength $drivers] != 1} { error "eco: the clock net of $name has [llength $drivers] drivers" }
        # Where the tree put the gate on a net with other sinks, no buffer feeds it alone, and the level's clock
        # check judges the gate's arrival as the tree left it.
        if {$sinks != 1} {
            puts "eco: clock gate $name shares its clock net with [expr {$sinks - 1}] other sinks: no buffer taken out"
            continue
        }
        set feed [lindex $drivers 0]
        if {[[$feed getMaster] getName] ni $::clock_tree_buffers} {
            error "eco: $name is fed by [$feed getName] ([[$feed getMaster] getName]), not a tree buffer"
        }
        puts "eco: clock gate $name fed by [$feed getName] ([[$feed getMaster] getName]) alone: buffer taken out"
        lappend feeds [$feed getName] $name
    }
    return $feeds
}

proc take_out_feeds {feeds} {
    set block [ord::get_db_block]
    foreach {feed_name gate_name} $feeds {
        set feed [$block findInst $feed_name]
        set input [[$feed findITerm A] getNet]
        set output [[$feed findITerm Y] getNet]
        set clock [[$block findInst $gate_name] findITerm CLK]
        $clock disconnect
        $clock connect $input
        odb::dbInst_destroy $feed
        if {[$output getWire] ne "NULL"} { odb::dbWire_destroy [$output getWire] }
        odb::dbNet_destroy $output
    }
}

# The netlist as it stands, so that the placement and routing of a repair find what it added, resized or moved
proc note_netlist {} {
    global cells pins
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins [$net getName] [pin_list $net]
    }
}

proc pin_list {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

# Places and routes what a repair changed since note_netlist, and gives the router's violations
proc place_and_route_changes {} {
    global cells pins routing_layers top_signal_layer fill_masters
    set block [ord::get_db_block]

    # Only new and resized cells move, so the routed neighbours keep their wires.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    pad_crowded_masters
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    # A cell resized in place can end up inside the padding of a locked neighbour, which the legaliser leaves as it is.
    # Legalise once more with every cell free; what moves is rewired below.
    if {[catch {check_placement}]} {
        puts "eco: padding left short beside a locked cell, placement legalised again with every cell free"
        detailed_placement
        check_placement
    }

    set added {}
    set resized 0
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $cells $name]} {
            dict incr added $master
            lappend moved $name
        } elseif {[dict get $cells $name] ne [list $master {*}[$inst getLocation]]} {
            if {[lindex [dict get $cells $name] 0] ne $master} { incr resized }
            lappend moved $name
        }
    }
    set count 0
    dict for {master number} $added { incr count $number }
    set removed [expr {[dict size $cells] - ([llength [$block getInsts]] - $count)}]

    # wires of the nets whose pins changed or moved
    set moved [lsort $moved]
    set rewired 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        set now [pin_list $net]
        set touched [expr {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne $now}]
        foreach pin $now {
            if {$touched} break
            if {[lsearch -sorted -exact $moved [lindex $pin 0]] >= 0} { set touched 1 }
        }
        if {$touched} {
            odb::dbWire_destroy [$net getWire]
            incr rewired
        }
    }
    global_route -end_incremental

    detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt \
        -bottom_routing_layer [lindex [split $routing_layers -] 0] -top_routing_layer $top_signal_layer
    set violations 0
    if {[file exists $::env(STAGE_DIR)/drc.rpt]} {
        set file [open $::env(STAGE_DIR)/drc.rpt]
        set violations [regexp -all -line {^\s*violation type} [read $file]]
        close $file
    }

    filler_placement $fill_masters
    global_connect
    check_placement

    puts "eco: $count cells added ([lsort -stride 2 $added]), $resized resized, $removed removed; wires of $rewired nets taken up"
    return $violations
}

# After an SLVT swap, hold is repaired once more where it is under eco_hold_margin, and the cells that this adds are
# placed and routed as in the round. The round leaves the scan links of registers whose setup fails unpadded, and the
# swap makes some of those registers faster. Once the swap has met setup, their drivers can take hold buffers.
proc swap_and_mend_hold {} {
    global eco_vt_swap_margin eco_hold_margin
    swap_to_slvt
    if {![info exists eco_vt_swap_margin]} return
    set figures [slack_figures]
    lassign $figures setup hold_ff hold_ss
    if {min($hold_ff, $hold_ss) >= $eco_hold_margin} {
        show_figures "after the swap" $figures
        return
    }
    show_figures "after the swap, before its hold repair" $figures
    note_netlist
    remove_fillers
    global_route -start_incremental
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $eco_hold_margin
    set violations [place_and_route_changes]
    puts "eco: $violations router violations after the hold repair"
    # The hold buffers can take a path that the swap had met back under zero. Such paths take one more swap, which
    # moves no wire.
    if {[worst_slack -max -corner SS] < 0} {
        show_figures "after the hold repair" [slack_figures]
        swap_to_slvt
    }
    # A path whose cells are all SLVT already is left to one more repair, sizing and buffering as in the round, with
    # hold repaired behind it. It aims at the swap's margin, since sign-off has read the grade's setup about 2 ps
    # under the flow's final timing.
    if {[worst_slack -max -corner SS] < 0} {
        show_figures "after the second swap" [slack_figures]
        note_netlist
        remove_fillers
        global_route -start_incremental
        repair_timing -setup -setup_margin $eco_vt_swap_margin
        repair_timing -hold -hold_margin $eco_hold_margin
        set violations [place_and_route_changes]
        puts "eco: $violations router violations after the last setup repair"
    }
    # The stage's last figures keep the label that the flow's CI gate reads.
    show_figures "after the swap" [slack_figures]
    if {$violations > 0} { error "eco: the hold repair left $violations router violations ($::env(STAGE_DIR)/drc.rpt)" }
}

set before [slack_figures]
show_figures "before the round" $before
lassign $before setup hold_ff hold_ss
set clock_changes [clock_fixes]
set feeds [gate_feeds]
if {$setup >= 0 && min($hold_ff, $hold_ss) >= $eco_hold_margin && ![llength $clock_changes] && ![llength $feeds]} {
    puts "eco: no violation and hold slack of at least $eco_hold_margin ps"
    swap_and_mend_hold
    write_stage
    exit
}

# repair
note_netlist
set block [ord::get_db_block]
remove_fillers
foreach {name master} $clock_changes {
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL"} { error "eco: no master $master" }
    [$block findInst $name] swapMaster $found
}
take_out_feeds $feeds
# The clock trunk keeps to M6 and M7 where the round routes its nets again.
set trunk_nets [clock_trunk_nets]
puts "eco: [llength $trunk_nets] clock trunk nets"
hook trunk_layers
global_route -start_incremental
# The shift paths get hold repair as in routing, so scan_en is left free here.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
# A derivative may ask for slew repair after the hold buffers, where one drives a long wire in a macro channel.
if {[info exists eco_slew_margin]} { repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin }
set violations [place_and_route_changes]

# results
puts "eco: $violations router violations after the round"
set after [slack_figures]
show_figures "after the round" $after
foreach corner {SS FF} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end > $::env(STAGE_DIR)/setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end > $::env(STAGE_DIR)/hold_$corner.txt
}
if {$violations > 0} { error "eco: the round left $violations router violations ($::env(STAGE_DIR)/drc.rpt)" }
swap_and_mend_hold

write_stage
