# Timing model and parasitics of the routed rxe at one corner, in a session with that corner's libraries alone

source [file join [file dirname [info script]] kit.tcl]
set corner $::env(CORNER)
read_libraries [list $corner]

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ASAP7 has one set of extraction rules, so the three corners' parasitics are the same.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/rxe_$corner.spef
read_spef $::env(STAGE_DIR)/rxe_$corner.spef

# The chip applies its own variation to the block's arcs, so the model is written without our derates.
unset_timing_derate
write_timing_model -library_name rxe_$corner $::env(STAGE_DIR)/rxe_$corner.lib
puts [format "views: %s model and parasitics written, setup worst %.1f ps, hold worst %.1f ps" $corner \
    [worst_slack -max] [worst_slack -min]]
