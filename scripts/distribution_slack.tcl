# Worst setup and hold slack of each hop of the key and block distribution of a routed rxe, at one corner, in the
# functional mode with the block's own constraints (derates and uncertainty in), run in OpenSTA:
#   CORNER=SS HANDOFF=build/rxe/handoff sta -no_init -exit scripts/distribution_slack.tcl
# Reads the hand-off netlist and that corner's parasitics. Prints one line a hop and the design's worst slack, and
# stops with an error if a hop has no timed path.

set corner $::env(CORNER)
set handoff $::env(HANDOFF)
source [file join [file dirname [info script]] sta_libraries.tcl]
read_kit_libraries $corner
read_verilog $handoff/rxe.v
link_design rxe
read_spef $handoff/rxe_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/rxe_func.sdc

proc registers {pattern} {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} { error "distribution_slack: no cell matches $pattern" }
    return $cells
}

# A path end lives only until the next search, so each search's figures are taken at once.
proc worst {kind from to} {
    set ends [find_timing_paths -from $from -to $to -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { error "distribution_slack: no $kind path in a hop" }
    set path [lindex $ends 0]
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set macros [registers {u_engines.u_data_key.u_macro u_engines.u_tweak_key.u_macro}]
set fanout [registers {u_engines.send_key* u_engines.send_block*}]
set columns [registers {u_engines.g_column*.key[* u_engines.g_column*.block[*}]
set engines [registers {u_engines.g_engine*.*_DFF_*}]

foreach {title from to} [list "key macros to fan-out stage" $macros $fanout "fan-out stage to column stages" $fanout $columns \
                             "column stages to engines" $columns $engines] {
    lassign [worst max $from $to] setup setup_from setup_to
    lassign [worst min $from $to] hold
    puts [format "distribution: %s at %s, setup worst %.1f ps (%s to %s), hold worst %.1f ps" $title $corner \
        $setup $setup_from $setup_to $hold]
}
puts [format "distribution: design at %s, setup worst %.1f ps, hold worst %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
