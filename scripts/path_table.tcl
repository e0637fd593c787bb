# Writes every setup endpoint with less slack than slack_max ps (negative slack by default) in the loaded design to a
# table: endpoint, startpoint, slack in ps,
# and the worst path's cells in LVT, RVT, SLVT and other masters (macros). Returns the number of lines written.
# Sourced by scripts/retime_paths.tcl (OpenSTA, a routed layout with its parasitics) and flow/paths.tcl (a stage's
# database in the flow).
proc write_path_table {file_name {slack_max 0.0}} {
    set out [open $file_name w]
    puts $out "endpoint,startpoint,slack_ps,lvt,rvt,slvt,other"
    set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max \
        -sort_by_slack]
    set count 0
    foreach end $ends {
        set flavours [dict create lvt 0 rvt 0 slvt 0 other 0]
        set seen [dict create]
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set inst [get_property $pin full_name]
            set inst [string range $inst 0 [expr {[string last / $inst] - 1}]]
            if {[dict exists $seen $inst]} continue
            dict set seen $inst 1
            set master [get_property [get_cells $inst] ref_name]
            switch -glob -- $master {
                *_ASAP7_75t_SL { dict incr flavours slvt }
                *_ASAP7_75t_L { dict incr flavours lvt }
                *_ASAP7_75t_R { dict incr flavours rvt }
                default { dict incr flavours other }
            }
        }
        puts $out [format "%s,%s,%.1f,%d,%d,%d,%d" [get_full_name [get_property $end endpoint]] \
            [get_full_name [get_property $end startpoint]] [get_property $end slack] \
            [dict get $flavours lvt] [dict get $flavours rvt] [dict get $flavours slvt] [dict get $flavours other]]
        incr count
    }
    close $out
    return $count
}
