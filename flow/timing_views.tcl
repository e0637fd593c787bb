# Timing model of the routed rxe in one mode at one corner, in a session with that corner's libraries alone, and in
# the functional mode the corner's parasitics

source [file join [file dirname [info script]] kit.tcl]
set corner $::env(CORNER)
set mode $::env(MODE)
set name [expr {$mode eq "func" ? "${design_name}_$corner" : "${design_name}_${mode}_$corner"}]
read_libraries [list $corner]

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ASAP7 has one set of extraction rules, so the three corners' parasitics are the same. The functional session
# extracts and writes them; the shift session reads what that wrote, since the wires are the same in every mode.
# Without read_spef the timer would see no wire parasitics at all.
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(STAGE_DIR)/${design_name}_$corner.spef
}
read_spef $::env(STAGE_DIR)/${design_name}_$corner.spef

# The chip applies its own variation to the block's arcs, so the model is written without our derates.
unset_timing_derate
write_timing_model -library_name $name $::env(STAGE_DIR)/$name.lib
with_output_to_variable annotation { report_parasitic_annotation }
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
puts "views: $mode mode $corner, $unannotated drivers without parasitics"
puts [format "views: %s mode %s model written, setup worst %.1f ps, hold worst %.1f ps" $mode $corner \
    [worst_slack -max] [worst_slack -min]]
