# ECO 1 on the 1.0 final database: the added logic in free sites, connected by query, repaired and routed again

source [file join [file dirname [info script]] .. flow kit.tcl]
read_libraries {SS FF}

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_trunk_layers
set block [ord::get_db_block]
source $::env(LOGIC_CELLS)

# ECO settings
set leaf_sinks_added 6
set counter_chains 2
set tap_buffer BUFx4_ASAP7_75t_R
# The added paths get 20 ps of setup margin, because the event registers' long wire to the counters is the one
# path here that the flow's estimate of a repaired buffer can miss.
set eco_setup_margin 20

# 1.0 cells and the pins of every net
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc pin_list {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set pins {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [pin_list $net]
}
puts "eco1: [dict size $cells] cells in the 1.0 database"

# 1.0 nets that the added logic reads
proc place_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco1: no 1.0 cell $name" }
    return $inst
}
proc pin_net {name pin} {
    set net [[[instance $name] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco1: $name/$pin is on no net" }
    return $net
}

# A port's net inside its port buffer, so that the port's own load stays as it was.
proc inner_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} { error "eco1: no port $port" }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    if {[$bterm getIoType] eq "INPUT" && [llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} { return [[$buffer findITerm Y] getNet] }
    }
    if {[$bterm getIoType] eq "OUTPUT" && [llength $drivers] == 1} {
        set buffer [[lindex $drivers 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} { return [[$buffer findITerm A] getNet] }
    }
    return $net
}

set inputs {}
dict set inputs core_rst_n [inner_net core_rst_n]
dict set inputs scan_mode [inner_net scan_mode]
dict set inputs reset_stable_n [pin_net {u_core_reset.stable$_DFF_P_} QN]
dict set inputs sts_valid [inner_net sts_valid]
dict set inputs sts_ready [inner_net sts_ready]
foreach bit {0 1 2 3} {
    dict set inputs sts_err\[$bit\] [inner_net sts_err\[$bit\]]
    dict set inputs cmd_op_n\[$bit\] [pin_net u_ahb.cmd_op\[$bit\]\$_DFFE_PP_ QN]
}
foreach bit {0 1} {
    dict set inputs state_n\[$bit\] [pin_net u_regs.state\[$bit\]\$_DFFE_PP_ QN]
    dict set inputs id_next\[$bit\] [pin_net u_ahb.ahb_hrdata\[$bit\]\$_DFF_P_ D]
}
dict set inputs request_n [pin_net {u_regs.u_req_sync.stable$_DFF_P_} QN]
dict set inputs core_ready_n [pin_net {u_regs.core_ready$_DFF_P_} QN]
for {set bit 0} {$bit < 10} {incr bit} {
    dict set inputs word\[$bit\] [inner_net ahb_haddr\[[expr {$bit + 2}]\]]
}
for {set bit 0} {$bit < 64} {incr bit} {
    dict set inputs result_next\[$bit\] [pin_net u_regs.cmd_rdata\[[expr {$bit + 64}]\]\$_DFFE_PP_ D]
}

# D pins that the added logic drives in place of their 1.0 nets
set outputs {}
for {set bit 0} {$bit < 64} {incr bit} {
    dict set outputs result_counted\[$bit\] [list u_regs.cmd_rdata\[[expr {$bit + 64}]\]\$_DFFE_PP_ D]
}
foreach bit {0 1} {
    dict set outputs id_revised\[$bit\] [list u_ahb.ahb_hrdata\[$bit\]\$_DFF_P_ D]
}
foreach port $logic_inputs {
    if {$port ne "core_clk" && ![dict exists $inputs $port]} { error "eco1: no 1.0 net for the input $port" }
}
foreach port $logic_outputs {
    if {![dict exists $outputs $port]} { error "eco1: no 1.0 pin for the output $port" }
}

# 1.0 slack on every path whose load or clock the ECO changes
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set_case_analysis 0 [get_ports scan_en]
proc pin_slack {pin} {
    list [get_property $pin slack_max] [get_property $pin slack_min]
}
set watched {}
dict for {port net} $inputs {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set watched "driver of $port" [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
    }
}
dict for {port place} $outputs {
    dict set watched "D pin of $port" [get_pins [join $place /]]
}
set before {}
dict for {what pin} $watched { dict set before $what [pin_slack $pin] }
# every register's D pin too, for the leaves that will gain sinks
set register_before {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [$inst findITerm D] eq "NULL"} continue
    dict set register_before [$inst getName] [pin_slack [get_pins [$inst getName]/D]]
}
puts [format "eco1: before, setup worst %.1f ps at SS, hold worst %.1f ps at FF" [worst_slack -max -corner SS] [worst_slack -min -corner FF]]

# added cells, flops as their scan twins
remove_fillers
set trunk_nets [clock_trunk_nets]
puts "eco1: [llength $trunk_nets] clock trunk nets"
hook trunk_layers
global_route -start_incremental

# Every 1.0 register output and port net that the added logic reads from afar gets a buffer of its own beside
# its driver, so that the 1.0 net gains one short load and its ports and paths keep their 1.0 timing. The address
# bits are read beside their port buffers, and the D nets by the gate that takes their pin.
set added {}
set taps {}
dict for {port net} $inputs {
    if {[regexp {^(result_next|id_next|word)} $port]} continue
    set name eco1_tap_[string map {[ _ ] {}} $port]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] $name]
    [$inst findITerm A] connect $net
    set tapped [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $tapped
    dict set inputs $port $tapped
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
        set box [[lindex $bterms 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lassign [place_of [$iterm getInst]] x y }
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend taps $inst
    dict incr added $tap_buffer
}
puts "eco1: [llength $taps] tap buffers"

set flops {}
foreach cell $logic_cells {
    lassign $cell name master connections
    set twin [scan_twin $master]
    if {$twin ne ""} { set master $twin }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco1: cannot add $name ($master)" }
    dict incr added $master
    if {$twin ne ""} { lappend flops $inst }
    foreach {pin net_name} $connections {
        if {$net_name eq "core_clk"} continue
        if {[dict exists $inputs $net_name]} {
            set net [dict get $inputs $net_name]
        } else {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
        }
        [$inst findITerm $pin] connect $net
    }
}
dict for {port place} $outputs {
    set iterm [[instance [lindex $place 0]] findITerm [lindex $place 1]]
    $iterm disconnect
    $iterm connect [$block findNet [dict get $logic_output_nets $port]]
}
puts "eco1: [llength $logic_cells] logic cells and [llength $taps] tap buffers added ([lsort -stride 2 $added]), [llength $flops] of them scan flops"

# First places: every added cell starts at the result registers and moves, round by round, to the mean of its nets'
# centres, where the 1.0 pins stay put. The event registers and the gates in front of them belong at the status
# port, so the event registers' outputs to the counters are left out of their mean.
set new_cells [lmap cell $logic_cells { $block findInst [lindex $cell 0] }]
set anchor_x 0
set anchor_y 0
for {set bit 64} {$bit < 128} {incr bit} {
    lassign [place_of [instance u_regs.cmd_rdata\[$bit\]\$_DFFE_PP_]] x y
    set anchor_x [expr {$anchor_x + $x / 64.0}]
    set anchor_y [expr {$anchor_y + $y / 64.0}]
}
set places {}
foreach inst $new_cells { dict set places [$inst getName] [list $anchor_x $anchor_y] }
for {set round 0} {$round < 50} {incr round} {
    foreach inst $new_cells {
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[string match u_place.* [$inst getName]] && [$iterm isOutputSignal]} continue
            set net_x 0
            set net_y 0
            set net_count 0
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                set name [$neighbour getName]
                if {$name eq [$inst getName]} continue
                if {[dict exists $places $name]} {
                    lassign [dict get $places $name] px py
                } else {
                    lassign [place_of $neighbour] px py
                }
                set net_x [expr {$net_x + $px}]
                set net_y [expr {$net_y + $py}]
                incr net_count
            }
            if {$net_count} {
                set x [expr {$x + $net_x / $net_count}]
                set y [expr {$y + $net_y / $net_count}]
                incr count
            }
        }
        if {$count} { dict set places [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]] }
    }
}
foreach inst $new_cells {
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# Every 1.0 cell is fixed, so that only the added cells are legalised, with the padding rule by master for all.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
pad_crowded_masters
detailed_placement
check_placement

# Each flop goes on the nearest ungated core_clk leaf, a few a leaf, so that every new flop loads whenever its
# RTL register does and no leaf's arrival moves far.
set leaves {}
set nets [list [[$block findBTerm core_clk] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[single_input $master]} {
            lappend nets [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            incr registers
        }
    }
    if {$registers} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { dict set leaves [$net getName] [list [place_of [$iterm getInst]] 0] }
        }
    }
}
puts "eco1: [dict size $leaves] ungated core_clk leaves"
foreach inst $flops {
    lassign [place_of $inst] x y
    set best ""
    set best_distance 1e12
    dict for {name leaf} $leaves {
        lassign $leaf place count
        if {$count >= $leaf_sinks_added} continue
        lassign $place lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    [$inst findITerm CLK] connect [$block findNet $best]
    dict set leaves $best [list [lindex [dict get $leaves $best] 0] [expr {[lindex [dict get $leaves $best] 1] + 1}]]
}
set used [dict filter $leaves script {name leaf} { expr {[lindex $leaf 1] > 0} }]
puts "eco1: [llength $flops] flops on [dict size $used] leaves"

# scan: an even number of flops into each chain, in front of a 1.0 scan flop near them, in a nearest-first order
proc scan_source {inst} {
    set net [[$inst findITerm SI] getNet]
    while {1} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { error "eco1: scan path of [$inst getName] ends in an undriven net" }
        set master [$driver getMaster]
        if {[$master isSequential]} {
            set net [[$driver findITerm SI] getNet]
        } else {
            set net [[lindex [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
        }
    }
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend scan_flops [list $inst {*}[place_of $inst]]
}
proc nearest_scan_flop {x y skip_chains} {
    set best ""
    set best_distance 1e12
    foreach entry $::scan_flops {
        lassign $entry inst fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance && ([llength $skip_chains] == 0 || [scan_source $inst] ni $skip_chains)} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}
proc stitch {group skip_chains} {
    set x 0
    set y 0
    foreach inst $group {
        lassign [place_of $inst] fx fy
        set x [expr {$x + $fx / [llength $group]}]
        set y [expr {$y + $fy / [llength $group]}]
    }
    set next [nearest_scan_flop $x $y $skip_chains]
    set chain [scan_source $next]
    set source [[$next findITerm SI] getNet]
    lassign [place_of $next] x y
    set left $group
    set order {}
    while {[llength $left]} {
        set best 0
        set best_distance 1e12
        for {set index 0} {$index < [llength $left]} {incr index} {
            lassign [place_of [lindex $left $index]] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set inst [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order $inst
        lassign [place_of $inst] x y
    }
    # the flop nearest the 1.0 flop comes last in the chain, just before it
    set order [lreverse $order]
    foreach inst $order {
        [$inst findITerm SI] connect $source
        lassign [place_of $inst] fx fy
        [$inst findITerm SE] connect [[[nearest_scan_flop $fx $fy {}] findITerm SE] getNet]
        set source [[$inst findITerm QN] getNet]
    }
    set si [$next findITerm SI]
    $si disconnect
    $si connect $source
    puts "eco1: [llength $order] flops into the chain from $chain, ahead of [$next getName]"
    return $chain
}
set events [lmap inst $flops { if {[string match u_place.* [$inst getName]]} { set inst } else continue }]
set counters [lmap inst $flops { if {[string match u_regs.* [$inst getName]]} { set inst } else continue }]
if {[llength $events] % 2 || [llength $counters] % (2 * $counter_chains)} { error "eco1: odd number of flops for a chain" }
set chains [list [stitch $events [lmap chain $fabric_chains { string cat scan_in\[$chain\] }]]]
set share [expr {[llength $counters] / $counter_chains}]
for {set index 0} {$index < $counter_chains} {incr index} {
    lappend chains [stitch [lrange $counters [expr {$index * $share}] [expr {($index + 1) * $share - 1}]] \
        [concat $chains [lmap chain $fabric_chains { string cat scan_in\[$chain\] }]]]
}

# Round 1 routes the added logic as it is, so that the repair round works on extracted wires, as the 1.0 ECO did.
proc route_touched {pins} {
    set rewired {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[dict exists $pins [$net getName]] && [dict get $pins [$net getName]] eq [pin_list $net]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend rewired [$net getName]
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt \
        -bottom_routing_layer [lindex [split $::routing_layers -] 0] -top_routing_layer $::top_signal_layer
    set violations 0
    if {[file exists $::env(STAGE_DIR)/drc.rpt]} {
        set file [open $::env(STAGE_DIR)/drc.rpt]
        set violations [regexp -all -line {^\s*violation type} [read $file]]
        close $file
    }
    list $rewired $violations
}
lassign [route_touched $pins] rewired violations
puts "eco1: round 1, wires of [llength $rewired] nets routed, $violations router violations"

# Round 2 repairs by new buffers only: every 1.0 cell is kept as it is, and the shift paths get hold repair too.
set round_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set round_pins [$net getName] [pin_list $net]
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
puts [format "eco1: round 1, setup worst %.1f ps at SS, hold worst %.1f ps at FF" [worst_slack -max -corner SS] [worst_slack -min -corner FF]]
global_route -start_incremental
set_dont_touch [get_cells [lmap inst $locked { $inst getName }]]

# Buffers may go only on nets that the ECO changed and on the data nets of the flops on the leaves that gained
# sinks. Every other 1.0 net is held, so that no 1.0 path that the ECO left alone is repaired again.
set free {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne [pin_list $net]} { dict set free [$net getName] 1 }
}
dict for {leaf entry} $used {
    foreach iterm [[$block findNet $leaf] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential]} continue
        foreach pin {D SI QN} {
            set data [$inst findITerm $pin]
            if {$data ne "NULL" && [$data getNet] ne "NULL"} { dict set free [[$data getNet] getName] 1 }
        }
    }
}
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $free [$net getName]]} continue
    lappend held [$net getName]
}
set_dont_touch [get_nets $held]
puts "eco1: round 2 may buffer [dict size $free] nets, [llength $held] held"
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
pad_crowded_masters
detailed_placement
check_placement
unset_dont_touch [get_cells [lmap inst $locked { $inst getName }]]
unset_dont_touch [get_nets $held]
lassign [route_touched $round_pins] round_rewired violations
set rewired [lsort -unique [concat $rewired $round_rewired]]
puts "eco1: round 2, wires of [llength $round_rewired] nets routed, $violations router violations"
foreach inst $locked { $inst setPlacementStatus PLACED }
filler_placement $fill_masters
global_connect
check_placement

# The stage stops if a 1.0 cell moved, went, or changed other than by a threshold-voltage swap.
set moved {}
set swapped 0
dict for {name was} $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend moved "$name removed"
        continue
    }
    set master [[$inst getMaster] getName]
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $was 1 end]} { lappend moved "$name moved" }
    if {$master ne [lindex $was 0]} {
        regsub {_ASAP7_75t_(R|L|SL)$} $master {} now
        regsub {_ASAP7_75t_(R|L|SL)$} [lindex $was 0] {} then
        if {$now ne $then} { lappend moved "$name resized from [lindex $was 0] to $master" } else { incr swapped }
    }
}
set repair {}
foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {[lsearch -exact $new_cells $inst] < 0 && [lsearch -exact $taps $inst] < 0} { dict incr repair [[$inst getMaster] getName] }
}
set repaired 0
dict for {master number} $repair { incr repaired $number }
set file [open $::env(STAGE_DIR)/added.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} { puts $file [$inst getName] }
}
close $file
puts "eco1: $repaired repair cells added ([lsort -stride 2 $repair]), $swapped threshold-voltage swaps"
puts "eco1: 1.0 cells moved, removed or resized: [llength $moved]"
puts "eco1: wires of [llength $rewired] nets routed again, $violations router violations"

# slack after, on the same pins
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set_case_analysis 0 [get_ports scan_en]
set file [open $::env(STAGE_DIR)/slack.csv w]
puts $file "path,setup_before_ps,setup_after_ps,hold_before_ps,hold_after_ps"
dict for {what pin} $watched {
    lassign [dict get $before $what] setup_before hold_before
    lassign [pin_slack $pin] setup_after hold_after
    puts $file [format "%s,%.1f,%.1f,%.1f,%.1f" $what $setup_before $setup_after $hold_before $hold_after]
}
foreach inst $new_cells {
    if {[lsearch -exact $flops $inst] < 0} continue
    lassign [pin_slack [get_pins [$inst getName]/D]] setup_after hold_after
    puts $file [format "D pin of %s,,%.1f,,%.1f" [$inst getName] $setup_after $hold_after]
}
dict for {leaf entry} $used {
    set worst {1e9 1e9 1e9 1e9}
    set count 0
    foreach iterm [[$block findNet $leaf] getITerms] {
        set name [[$iterm getInst] getName]
        if {![$iterm isInputSignal] || ![dict exists $register_before $name]} continue
        lassign [dict get $register_before $name] setup_before hold_before
        lassign [pin_slack [get_pins $name/D]] setup_after hold_after
        set worst [lmap value $worst next [list $setup_before $setup_after $hold_before $hold_after] { expr {min($value, $next)} }]
        incr count
    }
    puts $file [format "D pins of the %d 1.0 registers on %s,%.1f,%.1f,%.1f,%.1f" $count $leaf {*}$worst]
}
close $file
puts [format "eco1: after, setup worst %.1f ps at SS, hold worst %.1f ps at FF" [worst_slack -max -corner SS] [worst_slack -min -corner FF]]
puts [format "eco1: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps" [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# chain lengths as stitched now, traced from each scan output to its scan input
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm scan_out\[$chain\]] getNet]
    set length 0
    while {![llength [lmap bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { set bterm } else continue }]]} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { error "eco1: chain $chain ends in an undriven net" }
        if {[[$driver getMaster] isSequential]} {
            incr length
            set net [[$driver findITerm SI] getNet]
        } else {
            set net [[lindex [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
        }
    }
    puts "scan: chain $chain on [expr {$chain in $fabric_chains ? "fab_clk" : "core_clk"}], $length flops"
}
foreach corner {SS FF} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end > $::env(STAGE_DIR)/setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end > $::env(STAGE_DIR)/hold_$corner.txt
}

report_checks -path_delay max -corner SS -group_path_count 3 -fields {fanout cap slew} > $::env(STAGE_DIR)/setup_SS_paths.txt
report_checks -path_delay min -corner FF -group_path_count 3 -fields {fanout cap slew} > $::env(STAGE_DIR)/hold_FF_paths.txt
write_db $::env(STAGE_DIR)/unchecked.odb
if {[llength $moved]} { error "eco1: 1.0 cells changed: [lrange $moved 0 9]" }
if {$violations > 0} { error "eco1: $violations router violations ($::env(STAGE_DIR)/drc.rpt)" }
write_stage
