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
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset 2.0 \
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

set stacks 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[string match via6_7* [$via getName]]} { incr stacks }
        }
    }
}
set intrusions [reserved_track_intrusions]
puts "pdn: $stacks stacks from M5 to M8, $intrusions grid shapes on reserved tracks"
if {$intrusions > 0} { error "pdn: the grid touches reserved tracks" }

write_stage
