# ASAP7 views and the helpers every stage shares

source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(SETTINGS)] && $::env(SETTINGS) ne ""} { source $::env(SETTINGS) }
set design_name [expr {[info exists ::env(TOP)] ? $::env(TOP) : "rxe"}]
set_thread_count $threads

# Liberty of the slow corner, or of several corners by name (SS, FF); the SRAMs have one typical view for all.
proc read_libraries {{corners SS}} {
    global platform vts macro_masters
    set nldm $platform/lib/NLDM
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach vt $vts {
            foreach group {AO INVBUF OA SIMPLE} {
                set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
                read_liberty {*}$scope $nldm/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib.gz
            }
            read_liberty {*}$scope $nldm/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
        }
        foreach macro $macro_masters { read_liberty {*}$scope $nldm/$macro.lib }
    }
}

proc read_kit_lefs {} {
    global platform vts macro_masters
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vts { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
}

proc macros {} {
    global macro_masters
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $macro_masters} { lappend found $inst }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} { string compare [$a getName] [$b getName] }

# One site of padding on each side of every master with five or more signal pins, found anew from the LEFs, so
# that the cells that repair adds are bound too. Called ahead of every legalisation.
proc pad_crowded_masters {} {
    global padding_sites padding_pins
    set crowded {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![string match CORE* [$master getType]]} continue
            set signals 0
            foreach term [$master getMTerms] {
                if {[$term getSigType] in {SIGNAL CLOCK}} { incr signals }
            }
            if {$signals >= $padding_pins} { lappend crowded [$master getName] }
        }
    }
    set_placement_padding -masters $crowded -left $padding_sites -right $padding_sites
    return [llength $crowded]
}

# the scan twin of a plain flip-flop master, or nothing
proc scan_twin {master} {
    if {[regexp {^DFFHQN(x[123])_(ASAP7_75t_\w+)$} $master -> drive suffix]} { return SDFH${drive}_$suffix }
    return ""
}

# flip-flops whose D reads the net, straight or through buffers and inverters
proc flops_behind {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] && [$iterm getMTerm] eq [$master findMTerm D]} {
                lappend found $inst
            } elseif {[single_input $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $found
}

proc single_input {master} {
    set inputs 0
    set outputs 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {SIGNAL CLOCK}} continue
        if {[$term getIoType] eq "INPUT"} { incr inputs } elseif {[$term getIoType] eq "OUTPUT"} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]}
}

# register and SRAM clock pins behind a clock port, through buffers and clock gates
proc clock_sinks {port} {
    set sinks {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match ICG* [$master getName]]} {
                set onward [[$inst findITerm GCLK] getNet]
            } elseif {[single_input $master]} {
                set onward [[$inst findITerm Y] getNet]
            } elseif {[$master isSequential] || [$master isBlock]} {
                lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                continue
            } else {
                continue
            }
            if {$onward ne "NULL"} { lappend nets $onward }
        }
    }
    return $sinks
}

# early and late arrival of a clock's rising edge at a pin, ps
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { error "no clock arrival at [get_full_name $pin]" }
    list $early $late
}

# Insertion delay (latest late arrival), skew (spread of the late arrivals) and the earliest early arrival of the
# rising edge at the sinks, in ps at one corner, derates included
proc clock_figures {sinks corner} {
    set latest -1e9
    set earliest 1e9
    set early_min 1e9
    foreach pin $sinks {
        lassign [clock_arrival $pin $corner] early late
        set latest [expr {max($latest, $late)}]
        set earliest [expr {min($earliest, $late)}]
        set early_min [expr {min($early_min, $early)}]
    }
    list $latest [expr {$latest - $earliest}] $early_min
}

# Clock trunk nets as the specification has them: every clock net between the root and the cluster drivers, that is
# every clock net that drives no register or macro clock pin directly. A net into clock gates, or into gates and
# buffers together, is one too.
proc clock_trunk_nets {} {
    set trunks {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads 0
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} { incr sinks }
        }
        if {$loads && !$sinks} { lappend trunks [$net getName] }
    }
    return $trunks
}

# Removes the cells that drive a net nobody reads any more, and so on up their inputs
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]] > 0} return
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} return }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { remove_dead_drivers $input }
}

# Sources the router's own commands for a step from the tools' hooks, where it has any
proc hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}

proc write_stage {} {
    write_db $::env(STAGE_DIR)/$::design_name.odb
    write_def $::env(STAGE_DIR)/$::design_name.def
}

# Shapes of supply and signal nets on M6 and M7 that come closer to a reserved track than the layer's spacing
proc reserved_track_intrusions {} {
    global reserved_layers reserved_offset reserved_pitch reserved_every
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set step [expr {round($reserved_pitch * $reserved_every * $dbu)}]
    set first [expr {round($reserved_offset * $dbu)}]
    set count 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    lassign [$box getViaXY] x y
                    foreach shape [$via getBoxes] {
                        set layer [$shape getTechLayer]
                        if {$layer eq "NULL"} continue
                        incr count [on_reserved $layer [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}] $first $step]
                    }
                } else {
                    incr count [on_reserved [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $first $step]
                }
            }
        }
    }
    return $count
}

proc on_reserved {layer x0 y0 x1 y1 first step} {
    global reserved_layers
    if {[$layer getName] ni $reserved_layers} { return 0 }
    set half_wire [expr {[$layer getWidth] / 2}]
    set gap [$layer getSpacing]
    if {[$layer getDirection] eq "HORIZONTAL"} { set low $y0; set high $y1 } else { set low $x0; set high $x1 }
    set track [expr {$first + $step * int(ceil(double($low - $gap - $half_wire - $first) / $step))}]
    expr {$track - $half_wire - $gap < $high && $track + $half_wire + $gap > $low}
}
