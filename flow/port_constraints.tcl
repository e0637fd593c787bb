# Port constraints of the routed rxe in one mode, for the chip and for the mode's timing models

source [file join [file dirname [info script]] kit.tcl]
read_libraries

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set mode $::env(MODE)

# The ports' driving cells come from the slow library, and a timing model would count them into every arc, so the
# chip's constraints leave them out and give only clocks, budgets, loads and modes.
write_sdc -digits 3 $::env(STAGE_DIR)/written_$mode.sdc
set source [open $::env(STAGE_DIR)/written_$mode.sdc]
set target [open $::env(STAGE_DIR)/${design_name}_$mode.sdc w]
set dropped 0
while {[gets $source line] >= 0} {
    if {[string match set_driving_cell* $line]} { incr dropped; continue }
    if {[regexp {^# (generated-by|libraries):} $line]} continue
    puts $target $line
}
close $source
close $target
file delete $::env(STAGE_DIR)/written_$mode.sdc
puts "ports: $mode mode, $dropped driving cells left out of the port constraints"

