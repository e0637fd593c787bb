# Revision B: groups of spare cells placed, tied and routed on the grade's routed database

source [file join [file dirname [info script]] .. flow kit.tcl]
source [file join [file dirname [info script]] settings.tcl]
read_libraries {SS FF}

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# the grade as it was
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}
puts "spare: [dict size $cells] cells in the grade's database"

proc microns {value} { expr {$value / double($::unit)} }
proc place_of {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM rows and their pin channels
set core [$block getCoreArea]
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] \
    core_x0 core_y0 core_x1 core_y1
set rows {}
foreach inst [macros] {
    dict lappend rows [[$inst getBBox] yMin] $inst
}
set sram_rows {}
set channels {}
set channel_boxes {}
foreach row_y [lsort -integer [dict keys $rows]] {
    set row [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} [dict get $rows $row_y]]
    set y0 1e9
    set y1 -1e9
    set x1 -1e9
    foreach inst $row {
        set box [$inst getBBox]
        set y0 [expr {min($y0, [microns [$box yMin]])}]
        set y1 [expr {max($y1, [microns [$box yMax]])}]
        set x1 [expr {max($x1, [microns [$box xMax]])}]
    }
    set side [expr {[llength $sram_rows] ? "n" : "s"}]
    lappend sram_rows [list $core_x0 [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
    set left $core_x0
    set index 0
    foreach inst $row {
        set box [$inst getBBox]
        if {[microns [$box xMin]] - $left > 2 * $macro_halo} {
            lappend channel_boxes [list $left $y0 [microns [$box xMin]] $y1]
            foreach height $spare_channel_heights {
                set y [expr {$y0 + $height * ($y1 - $y0)}]
                lappend channels [list ch$index${side}_q[expr {round($height * 4)}] [expr {($left + [microns [$box xMin]]) / 2}] $y]
            }
            incr index
        }
        set left [microns [$box xMax]]
    }
}
puts "spare: [llength $sram_rows] SRAM rows, [expr {[llength $channels] / 2}] pin channels"

# staggered grid
set margin 4.0
proc clamp {value low high} { expr {min(max($value, $low), $high)} }
set points {}
for {set row 0} {$core_y0 + $spare_grid_offset + $row * $spare_row_pitch <= $core_y1} {incr row} {
    set y [expr {$core_y0 + $spare_grid_offset + $row * $spare_row_pitch}]
    set shift [expr {$row % 2 ? $spare_row_shift : 0}]
    for {set column -1} {$core_x0 + $spare_grid_offset + $shift + $column * $spare_column_pitch <= $core_x1 + $spare_row_shift} {incr column} {
        set x [clamp [expr {$core_x0 + $spare_grid_offset + $shift + $column * $spare_column_pitch}] \
            [expr {$core_x0 + $margin}] [expr {$core_x1 - $margin}]]
        set keep 1
        foreach region $sram_rows {
            lassign $region x0 y0 x1 y1
            if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
            set moves {}
            if {$y1 + $margin <= $core_y1 - $margin} { lappend moves [list $x [expr {$y1 + $margin}]] }
            if {$y0 - $margin >= $core_y0 + $margin} { lappend moves [list $x [expr {$y0 - $margin}]] }
            if {$x1 + $margin <= $core_x1 - $margin} { lappend moves [list [expr {$x1 + $margin}] $y] }
            set best ""
            set best_distance 1e9
            foreach move $moves {
                set distance [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}]
                if {$distance < $best_distance} {
                    set best $move
                    set best_distance $distance
                }
            }
            if {$best_distance > $spare_edge_reach} {
                set keep 0
            } else {
                lassign $best x y
            }
        }
        if {!$keep} continue
        foreach point $points {
            if {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y) < $spare_merge_distance} { set keep 0 }
        }
        if {$keep} { lappend points [list $row $x $y] }
    }
}
# Where the grid meets the SRAM rows and the core's edges, a cell can lie farther than the cover distance from
# every grid point. The farthest such cell gets a group of its own, until none is left.
proc in_box {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}
proc distance_to {places x y} {
    set best 1e9
    foreach place $places {
        set best [expr {min($best, abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y))}]
    }
    return $best
}
set point_places [lmap point $points { lrange $point 1 2 }]
set far {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    lassign [place_of $inst] x y
    set in_channel 0
    foreach box $channel_boxes {
        if {[in_box $x $y $box]} { set in_channel 1 }
    }
    if {$in_channel} continue
    set distance [distance_to $point_places $x $y]
    if {$distance > $spare_cover_distance} { lappend far [list $x $y $distance] }
}
set added_points 0
while {[llength $far]} {
    lassign [lindex [lsort -real -decreasing -index 2 $far] 0] x y
    set row [expr {max(0, round(($y - $core_y0 - $spare_grid_offset) / $spare_row_pitch))}]
    lappend points [list $row $x $y]
    incr added_points
    set far [lmap cell $far {
        lassign $cell cx cy
        if {abs($cx - $x) + abs($cy - $y) <= $spare_cover_distance} continue
        set cell
    }]
}
puts "spare: [llength $points] grid points, $added_points of them added where the grid left cells over $spare_cover_distance um away"

set groups {}
foreach row [lsort -unique [lmap point $points { lindex $point 0 }]] {
    set column 0
    foreach point [lsort -real -index 1 [lsearch -all -inline -index 0 $points $row]] {
        lappend groups [list g${row}_$column [lindex $point 1] [lindex $point 2] $spare_group_cells]
        incr column
    }
}
foreach channel $channels {
    lappend groups [list {*}$channel $spare_channel_cells]
}
puts "spare: [expr {[llength $groups] - [llength $channels]}] grid groups and [llength $channels] channel groups"

# fill out, and the router's view of the grade kept for the new nets
remove_fillers
set_routing_layers -signal $routing_layers -clock $clock_trunk_layers
set trunk_nets [clock_trunk_nets]
hook trunk_layers
global_route -start_incremental

# spares, packed around their point for the placer
set spares {}
set flops {}
set added {}
foreach group $groups {
    lassign $group name gx gy kinds
    set low [odb::dbNet_create $block spare_${name}_low]
    set members {}
    foreach {kind master_name} $kinds {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} { error "spare: no master $master_name" }
        set inst [odb::dbInst_create $block $master spare_${name}_$kind]
        if {$inst eq "NULL"} { error "spare: cannot add spare_${name}_$kind" }
        lappend members $inst
        dict incr added $master_name
    }
    set width 0
    foreach inst $members { set width [expr {$width + [microns [[$inst getMaster] getWidth]]}] }
    set line_width [expr {max(2.0, $width / 4)}]
    set x [expr {$gx - $line_width / 2}]
    set y [expr {$gy - 2 * $row_height}]
    foreach inst $members {
        if {$x + [microns [[$inst getMaster] getWidth]] > $gx + $line_width / 2} {
            set x [expr {$gx - $line_width / 2}]
            set y [expr {$y + $row_height}]
        }
        $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
        $inst setPlacementStatus PLACED
        set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
    }
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {[[$iterm getMTerm] getName] eq "L"} {
                $iterm connect $low
            } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
                $iterm connect $low
            }
        }
        if {[[$inst getMaster] isSequential]} { lappend flops $inst }
        lappend spares $inst
    }
}
puts "spare: [llength $spares] cells added ([lsort -stride 2 $added]), [llength $flops] of them scan flops"

# The grade's box for the AHB-Lite slave guided its global placement alone. Left in, it would keep the spares out of
# the slave's free sites and leave its cells over the cover distance from any group.
foreach region [$block getRegions] {
    puts "spare: the grade's placement region [$region getName] taken off"
    odb::dbRegion_destroy $region
}

# Every cell of the grade is fixed, so that only the spares are legalised, with the padding rule by master for all.
foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
pad_crowded_masters
detailed_placement
check_placement

set largest {0 0 ""}
foreach group $groups {
    set name [lindex $group 0]
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    foreach kind [dict keys [lindex $group 3]] {
        set box [[$block findInst spare_${name}_$kind] getBBox]
        set x0 [expr {min($x0, [microns [$box xMin]])}]
        set y0 [expr {min($y0, [microns [$box yMin]])}]
        set x1 [expr {max($x1, [microns [$box xMax]])}]
        set y1 [expr {max($y1, [microns [$box yMax]])}]
    }
    if {max($x1 - $x0, $y1 - $y0) > max([lindex $largest 0], [lindex $largest 1])} {
        set largest [list [expr {$x1 - $x0}] [expr {$y1 - $y0}] $name]
    }
}
puts [format "spare: largest group box %.1f by %.1f um (%s)" {*}$largest]

# clock leaves, each with its clock, whether a clock gate lies above it, and its pins' places
set leaves {}
set register_places {}
foreach clock {core_clk fab_clk} {
    set nets [list [list [[$block findBTerm $clock] getNet] 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net gated
        set registers 0
        set places {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            lappend places [place_of $inst]
            if {![$iterm isInputSignal]} continue
            if {[string match ICG* [$master getName]]} {
                lappend nets [list [[$inst findITerm GCLK] getNet] 1]
            } elseif {[single_input $master]} {
                lappend nets [list [[$inst findITerm Y] getNet] $gated]
            } elseif {[$master isSequential] && ![$master isBlock]} {
                incr registers
                dict lappend register_places $clock [place_of $inst]
            }
        }
        if {$registers} { dict set leaves [$net getName] [list $clock $gated $places 0] }
    }
}
puts "spare: [dict size $leaves] clock leaves"

# Each spare flop takes the clock of the registers around it, from the nearest free leaf, ungated where one is near.
# The register port's area mixes core_clk and fab_clk registers, and there a group's second flop takes the clock
# that fewer of them have, so that a fix in either domain finds a spare flop of its clock.
set table {}
foreach inst $flops {
    lassign [place_of $inst] x y
    set counts {}
    dict for {clock places} $register_places {
        set count 0
        foreach place $places {
            if {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) <= $spare_clock_reach} { incr count }
        }
        if {$count} { lappend counts [list $clock $count] }
    }
    if {![llength $counts]} {
        set nearest 1e9
        dict for {name leaf} $leaves {
            set distance [distance_to [lindex $leaf 2] $x $y]
            if {$distance < $nearest} {
                set nearest $distance
                set counts [list [list [lindex $leaf 0] 1]]
            }
        }
    }
    set counts [lsort -integer -decreasing -index 1 $counts]
    set clock [lindex $counts 0 0]
    if {[string match *_flop2 [$inst getName]] && [llength $counts] > 1} { set clock [lindex $counts 1 0] }
    set choice ""
    foreach want_ungated {1 0} {
        set best_distance 1e9
        dict for {name leaf} $leaves {
            lassign $leaf leaf_clock gated places used
            if {$leaf_clock ne $clock || $used || ($want_ungated && $gated)} continue
            set distance [distance_to $places $x $y]
            if {$distance < $best_distance} {
                set choice $name
                set best_distance $distance
            }
        }
        if {$choice ne "" && (!$want_ungated || $best_distance <= $spare_ungated_reach)} break
        set choice ""
    }
    if {$choice eq ""} { error "spare: no free $clock leaf for [$inst getName]" }
    [$inst findITerm CLK] connect [$block findNet $choice]
    dict set leaves $choice [lreplace [dict get $leaves $choice] 3 3 1]
    set gate [expr {[lindex [dict get $leaves $choice] 1] ? "gated" : "ungated"}]
    lappend table [list [$inst getName] $clock $choice $gate [format %.1f $best_distance]]
}
set gated [llength [lsearch -all -index 3 $table gated]]
set fabric [llength [lsearch -all -index 1 $table fab_clk]]
puts "spare: [llength $flops] spare flops on as many leaves, [expr {[llength $flops] - $gated}] ungated and $gated gated,\
    $fabric of them on fab_clk"

# only the new nets and the leaves that gained a pin are routed
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt \
    -bottom_routing_layer [lindex [split $routing_layers -] 0] -top_routing_layer $top_signal_layer
set violations 0
if {[file exists $::env(STAGE_DIR)/drc.rpt]} {
    set file [open $::env(STAGE_DIR)/drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "spare: $violations router violations"

dict for {name was} $cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus [lindex $was 4] }
}
filler_placement $fill_masters
global_connect
check_placement

# The stage stops if a cell of the grade moved, went or changed.
set changed {}
dict for {name was} $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend changed "$name removed"
        continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {$now ne $was} { lappend changed "$name was $was, is $now" }
}
set extra 0
foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {![string match spare_* [$inst getName]]} { incr extra }
}
puts "spare: [llength $changed] grade cells changed, $extra cells added besides the spares"
if {[llength $changed] || $extra} {
    foreach line [lrange $changed 0 19] { puts "spare: $line" }
    error "spare: the stage changed the grade's layout"
}

# spare table for metal fixes
set file [open $::env(STAGE_DIR)/spares.csv w]
puts $file "instance,master,group,kind,x_um,y_um,clock,leaf_net,gate"
foreach inst $spares {
    regexp {^spare_(.+)_([a-z0-9]+)$} [$inst getName] -> group kind
    lassign [$inst getLocation] x y
    set clock_entry [lsearch -inline -index 0 $table [$inst getName]]
    set clock [expr {[llength $clock_entry] ? [join [lrange $clock_entry 1 3] ,] : ",,"}]
    puts $file [format "%s,%s,%s,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] $group $kind \
        [microns $x] [microns $y] $clock]
}
close $file
set file [open $::env(STAGE_DIR)/added.txt w]
foreach inst $spares { puts $file [$inst getName] }
close $file

# timing of revision B as the router left it, functional mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set_case_analysis 0 [get_ports scan_en]
puts [format "spare: setup worst %.1f ps, total %.0f ps; hold worst %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

write_stage
