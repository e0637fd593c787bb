# Every setup endpoint of a routed layout with negative slack, at one corner and in one mode, with the worst path's
# startpoint and the threshold-voltage flavours of the cells on it, run in OpenSTA:
#   CORNER=SS NETLIST=N.v TOP=rxe SPEF=N_SS.spef SDC=constraints/rxe_1g5_func.sdc OUT=paths.csv \
#     sta -no_init -exit scripts/retime_paths.tcl
# The layout is not changed. The table is scripts/path_table.tcl's, and the last line gives the count and the design's
# worst and total negative slack.

source [file join [file dirname [info script]] path_table.tcl]

foreach name {CORNER NETLIST TOP SPEF SDC OUT} {
    if {![info exists ::env($name)]} { error "retime_paths: $name is not set" }
}
set corner $::env(CORNER)
source [file join [file dirname [info script]] sta_libraries.tcl]
read_kit_libraries $corner
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set count [write_path_table $::env(OUT)]
puts [format "retime_paths: %s at %s, %d failing endpoints, worst %.1f ps, total %.1f ps" [file tail $::env(SDC)] $corner \
    $count [worst_slack -max] [total_negative_slack -max]]
