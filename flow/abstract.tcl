# LEF abstract of the routed rxe, for the chip

source [file join [file dirname [info script]] kit.tcl]
read_libraries

read_db $::env(INPUT_DB)

# The writer merges each layer's shapes into blocks, which would cover the reserved tracks on M6 and M7 too. No
# block wire lies on them, so each M6 and M7 obstruction loses a band of the layer's width plus twice its spacing
# around every reserved track, and the chip's router can use them at minimum spacing.
write_abstract_lef $::env(STAGE_DIR)/merged.lef
set tech [ord::get_db_tech]
set bands {}
foreach name $reserved_layers {
    set layer [$tech findLayer $name]
    set half [expr {([$layer getWidth] / 2.0 + [$layer getSpacing]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    dict set bands $name [list [$layer getDirection] $half]
}
set step [expr {$reserved_pitch * $reserved_every}]

proc cut_bands {x0 y0 x1 y1 direction half} {
    global reserved_offset step
    if {$direction eq "HORIZONTAL"} { set low $y0; set high $y1 } else { set low $x0; set high $x1 }
    set pieces {}
    set start $low
    set track [expr {$reserved_offset + $step * ceil(($low - $half - $reserved_offset) / $step)}]
    for {} {$track - $half < $high} {set track [expr {$track + $step}]} {
        if {$track - $half > $start} { lappend pieces [list $start [expr {$track - $half}]] }
        set start [expr {max($start, $track + $half)}]
    }
    if {$high > $start} { lappend pieces [list $start $high] }
    lmap piece $pieces {
        lassign $piece from to
        expr {$direction eq "HORIZONTAL" ? [list $x0 $from $x1 $to] : [list $from $y0 $to $y1]}
    }
}

set source [open $::env(STAGE_DIR)/merged.lef]
set target [open $::env(STAGE_DIR)/$design_name.lef w]
set in_obstructions 0
set layer ""
set cut 0
while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstructions 1 }
    if {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {}
    if {$in_obstructions && [dict exists $bands $layer] && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        foreach box [cut_bands $x0 $y0 $x1 $y1 {*}[dict get $bands $layer]] {
            puts $target [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$box]
            incr cut
        }
        continue
    }
    if {[regexp {^\s*END\s*$} $line]} { set in_obstructions 0; set layer "" }
    puts $target $line
}
close $source
close $target
file delete $::env(STAGE_DIR)/merged.lef
puts "abstract: $cut obstruction pieces on [join $reserved_layers { and }] between the reserved tracks"
