# laypnr's repair effort for a level that sets it: repair_effort (normal or high) runs more rounds of optimization,
# and repair_area_per_period is the percent of cell area that one percent of the period is worth to the repairs.
# A setting prefixed with a stage's folder name (eco_repair_effort) holds for that stage alone and wins there. A level
# that sets none keeps laypnr's defaults.
set stage [file tail $::env(STAGE_DIR)]
foreach {name option} {repair_effort -effort repair_area_per_period -area_per_period} {
    if {[info exists ${stage}_$name]} {
        set_opt_config $option [set ${stage}_$name]
    } elseif {[info exists $name]} {
        set_opt_config $option [set $name]
    }
}
