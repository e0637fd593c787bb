# Power grid of rxe: M1 and M2 rails, M5 straps over logic and macros, M8 and M9 straps, supply pins on M9

source [file join [file dirname [info script]] kit.tcl]
read_libraries

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps sit midway between two reserved tracks, so that the M5 to M8 stacks land on free M6 and M7 tracks. pdngen
# leaves out a stack whose M6 or M7 metal would touch a reserved track, and lists it in failed_vias.txt.
set lane [expr {$reserved_pitch * $reserved_every}]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_y0 [expr {double([[$block getCoreArea] yMin]) / $dbu}]

# offset from the core's edge of the first lane centre at or past a distance from it
proc lane_offset {origin distance} {
    global lane reserved_offset
    set position [expr {$origin + $distance}]
    set centre [expr {$reserved_offset + $lane / 2 + $lane * ceil(($position - $reserved_offset - $lane / 2) / $lane)}]
    expr {$centre - $origin}
}

# grows the box of a stack's pad on one layer
proc pad_add {boxes key layer x0 y0 x1 y1} {
    upvar $boxes pad
    if {[info exists pad($key,$layer)]} {
        lassign $pad($key,$layer) a b c d
        set x0 [expr {min($a, $x0)}]
        set y0 [expr {min($b, $y0)}]
        set x1 [expr {max($c, $x1)}]
        set y1 [expr {max($d, $y1)}]
    }
    set pad($key,$layer) [list $x0 $y0 $x1 $y1]
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
    -offset [lane_offset $core_x0 1.0] -spacing [expr {$m5_strap_pitch / 2 - $m5_strap_width}]

# Each M8 strap is a bundle of narrow lines, one in each free lane, since a wide strap would need M6 metal across
# reserved tracks for its stacks.
foreach net {VDD VSS} start [list 1.0 [expr {1.0 + $m8_strap_pitch / 2}]] {
    for {set line 0} {$line < $m8_lines} {incr line} {
        add_pdn_stripe -grid core -layer M8 -width $m8_line_width -pitch $m8_strap_pitch -nets $net \
            -offset [expr {[lane_offset $core_y0 $start] + $line * $lane}]
    }
}
# The M9 straps, the block's supply pins, stand symmetric about the die's vertical centre line, so that a mirrored
# copy (MY) has VDD and VSS straps where an unmirrored one has them.
set die_x1 [expr {double([[$block getDieArea] xMax]) / $dbu}]
set m9_centre [expr {fmod($die_x1 / 2, $m9_strap_pitch / 2) - $core_x0}]
while {$m9_centre < $m9_strap_width / 2} { set m9_centre [expr {$m9_centre + $m9_strap_pitch / 2}] }
puts [format "pdn: first M9 strap centre %.3f um from the die's west edge, pitch %.2f um" [expr {$core_x0 + $m9_centre}] $m9_strap_pitch]
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset $m9_centre \
    -spacing [expr {$m9_strap_pitch / 2 - $m9_strap_width}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -max_rows 1 -max_columns 1
# V8 cuts at the kit's default pitch break the stream-out's spacing check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The core's M5 straps run over the macros and meet their M4 rails.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo [list $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report $::env(STAGE_DIR)/failed_vias.txt

# Cuts of each M5 to M8 stack, and its metal on M6 and M7 as one box a layer
set stack_layers {M5 M6 M7}
set fills {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[[$box getTechLayer] getName] in $reserved_layers} { lappend fills $box }
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[[$via getBottomLayer] getName] ni $stack_layers} continue
            lassign [$box getViaXY] x y
            lappend levels($x,$y) [[$via getBottomLayer] getName]
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                if {$layer eq "NULL"} continue
                if {[$layer getType] eq "CUT"} { incr cuts($x,$y) }
                if {[$layer getName] in $reserved_layers} {
                    pad_add pads $x,$y [$layer getName] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                        [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]
                }
            }
        }
    }
}

# Min-area fill belongs to the stack at its centre.
foreach box $fills {
    set key [expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}]
    if {![info exists levels($key)]} { set key fill[incr loose] }
    pad_add pads $key [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set stacks [array size levels]
set open_stacks 0
set cut_counts {}
foreach key [array names levels] {
    if {[lsort $levels($key)] ne $stack_layers} { incr open_stacks }
    dict incr cut_counts $cuts($key)
}
puts "pdn: $stacks stacks from M5 to M8, cuts a stack (cuts stacks): $cut_counts"
if {$open_stacks > 0} { error "pdn: $open_stacks stacks do not join M5 to M8" }

# A pad wider than a wire needs the wide spacing from the chip's wire on a reserved track, not only the layer's.
set step [expr {round($reserved_pitch * $reserved_every * $dbu)}]
set first [expr {round($reserved_offset * $dbu)}]
foreach name $reserved_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set half_wire [expr {[$layer getWidth] / 2}]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set sizes {}
    set short 0
    set margin 1e9
    foreach key [array names pads *,$name] {
        lassign $pads($key) x0 y0 x1 y1
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        set rule [$layer getSpacing $width]
        if {$horizontal} { set low $y0; set high $y1 } else { set low $x0; set high $x1 }
        set below [expr {$first + $step * int(floor(double(($low + $high) / 2 - $first) / $step))}]
        set gap [expr {min($low - $below - $half_wire, $below + $step - $half_wire - $high)}]
        if {$gap < $rule} { incr short }
        if {$gap - $rule < $margin} { set margin [expr {$gap - $rule}]; set nearest [list $gap $rule] }
        dict incr sizes "[expr {$x1 - $x0}] x [expr {$y1 - $y0}]"
    }
    if {$sizes eq {}} { error "pdn: no stack pads on $name" }
    lassign $nearest gap rule
    puts [format "pdn: %s pads (nm, pads) %s, nearest %.3f um from a reserved track where %.3f um is needed, %d too close" \
        $name $sizes [expr {double($gap) / $dbu}] [expr {double($rule) / $dbu}] $short]
    if {$short > 0} { error "pdn: $short $name pads of the grid break the spacing to a reserved track" }
}

set intrusions [reserved_track_intrusions]
puts "pdn: $intrusions grid shapes on reserved tracks"
if {$intrusions > 0} { error "pdn: the grid touches reserved tracks" }

write_stage
