# core_clk insertion delay and skew at its registers and SRAMs, and slew along both clock trees, on a routed rxe

source [file join [file dirname [info script]] .. flow kit.tcl]
set_thread_count $::env(CHECK_THREADS)
read_libraries {SS FF}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1

# Clock-path slew limits of the SDC are noted on their way in.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        lassign [lsearch -all -inline -not -glob $args -*] slew objects
        foreach object $objects { lappend ::clock_slew_limits [get_name $object] $slew }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

set mode $::env(MODE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# The clock flags of the pins are set by the first timing update.
worst_slack -max

set failures {}
proc fail {text} {
    lappend ::failures $text
}

# pins of a clock's tree, and the pins where it ends
proc clock_tree {port} {
    set pins {}
    set ends {}
    set seen {}
    set nets [get_nets -of_objects [get_ports $port]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -of_objects $net] {
            lappend pins $pin
            if {[get_property $pin direction] ne "input"} continue
            set onward {}
            foreach output [get_pins -of_objects [get_property $pin instance] -filter "direction == output"] {
                if {[sta::is_clock $output]} { lappend onward [get_nets -of_objects $output] }
            }
            if {[llength $onward]} { lappend nets {*}$onward } else { lappend ends $pin }
        }
    }
    list $pins $ends
}

# times of a report's first rising figures, early and late
proc rising {text pattern pin} {
    if {![regexp $pattern $text -> early late]} {
        fail "no rising figures at [get_full_name $pin] in: [string trim $text]"
        return {0 0}
    }
    list $early $late
}

# insertion delay and skew
set limit_insertion $::env(INSERTION_LIMIT)
set limit_skew $::env(SKEW_LIMIT)
lassign [clock_tree core_clk] core_pins core_ends
# The database escapes the brackets of these names, and the timer does not.
set macro_names [lmap inst [macros] { string map {\\ {}} [$inst getName] }]
set sinks {}
set registers 0
set memories 0
foreach pin $core_ends {
    set instance [get_property $pin instance]
    if {[get_full_name $instance] in $macro_names} {
        incr memories
    } elseif {[get_property $pin is_register_clock]} {
        incr registers
    } else {
        continue
    }
    lappend sinks $pin
}
if {$registers == 0 || $memories != [llength [macros]]} {
    puts "check-clock: FAIL, core_clk reaches $registers registers and $memories of [llength [macros]] SRAMs"
    exit 1
}

# Late arrivals carry the SDC's +5% derate. The targets hold with variation in, so the insertion delay is the
# latest late arrival and the skew is the spread of the late arrivals, each sink taken on the same side.
if {$mode eq "func"} {
    foreach corner {SS FF} {
        set earliest 1e9
        set latest -1e9
        foreach pin $sinks {
            with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
            lassign [rising $text {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $pin] early late
            set delay $late
            if {$delay < $earliest} { set earliest $delay; set first $pin }
            if {$delay > $latest} { set latest $delay; set last $pin }
        }
        set skew [expr {$latest - $earliest}]
        puts [format "clock: %s %s core_clk insertion %.1f to %.1f ps at %d registers and %d SRAMs, skew %.1f ps" \
            $mode $corner $earliest $latest $registers $memories $skew]
        puts "clock:   earliest [get_full_name $first], latest [get_full_name $last]"
        if {$corner eq "SS" && $latest > $limit_insertion} {
            fail [format "core_clk insertion %.1f ps at SS over %s ps, at %s" $latest $limit_insertion [get_full_name $last]]
        }
        if {$corner eq "SS" && $skew > $limit_skew} {
            fail [format "core_clk skew %.1f ps at SS over %s ps" $skew $limit_skew]
        }
    }
}

# Registers that a port reaches through logic, or that reach it: a walk of the database's nets forward from an input
# and backward from an output, through combinational cells, ending at registers; SRAMs and clock gates end it too.
proc port_registers {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    set seen [dict create]
    set found {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]]} continue
            if {[$master isSequential]} {
                lappend found $inst
                continue
            }
            foreach other [$inst getITerms] {
                if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend nets [$other getNet] }
            }
        }
    }
    lsort -unique $found
}

# Mean clock arrival at the port registers of each edge, at SS: the registers that an input port of the edge reaches
# and those that reach an output port of it, through logic, in this mode. The chip balances its neighbours to these
# arrivals, so a drop-in level holds each within ARRIVAL_BOUND ps of its released block's, listed in ARRIVAL_REFERENCE
# (edge,clock,mean_ps). ARRIVAL_OUT writes this layout's figures in that form.
if {$mode eq "func"} {
    set port_edges {west core_clk {link_*} east core_clk {dma_* sts_*} north fab_clk {ahb_*}}
    set reference {}
    if {[info exists ::env(ARRIVAL_REFERENCE)] && $::env(ARRIVAL_REFERENCE) ne ""} {
        set channel [open $::env(ARRIVAL_REFERENCE)]
        foreach line [split [read $channel] \n] {
            if {$line eq "" || [string match #* $line] || [string match edge,* $line]} continue
            if {![regexp {^(\w+),(\w+),([-\d.]+)$} $line -> edge clock mean]} {
                fail "unread line of $::env(ARRIVAL_REFERENCE): $line"
                continue
            }
            dict set reference $edge [list $clock $mean]
        }
        close $channel
        if {![dict size $reference]} { fail "no edge in $::env(ARRIVAL_REFERENCE)" }
    }
    set figures {}
    foreach {edge clock patterns} $port_edges {
        set clock_pins [dict create]
        foreach port [get_ports $patterns] {
            foreach inst [port_registers [get_full_name $port]] {
                foreach iterm [$inst getITerms] {
                    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
                    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                    dict set clock_pins [get_full_name $pin] $pin
                }
            }
        }
        set total 0.0
        foreach pin [dict values $clock_pins] {
            with_output_to_variable text { report_arrival -scene SS -digits 3 $pin }
            lassign [rising $text "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $pin] early late
            set total [expr {$total + $late}]
        }
        set count [dict size $clock_pins]
        if {!$count} {
            fail "no port register on the $edge edge"
            continue
        }
        set mean [expr {$total / $count}]
        lappend figures $edge $clock $mean
        set text [format "clock: func SS %s edge, %d port registers on %s, mean late arrival %.1f ps" $edge $count $clock $mean]
        if {[dict exists $reference $edge]} {
            lassign [dict get $reference $edge] released_clock released
            set gap [expr {$mean - $released}]
            append text [format " (released %.1f ps, %+.1f ps)" $released $gap]
            if {$released_clock ne $clock} {
                fail "the $edge edge's port registers are on $clock, the released block's on $released_clock"
            } elseif {abs($gap) > $::env(ARRIVAL_BOUND)} {
                fail [format "the %s edge's mean port-register arrival is %+.1f ps from the released %.1f ps, over %s ps" \
                    $edge $gap $released $::env(ARRIVAL_BOUND)]
            }
        } elseif {[dict size $reference]} {
            fail "the $edge edge has no released arrival in $::env(ARRIVAL_REFERENCE)"
        }
        puts $text
    }
    if {[info exists ::env(ARRIVAL_OUT)] && $::env(ARRIVAL_OUT) ne ""} {
        set channel [open $::env(ARRIVAL_OUT) w]
        puts $channel "edge,clock,mean_ps"
        foreach {edge clock mean} $figures { puts $channel [format "%s,%s,%.1f" $edge $clock $mean] }
        close $channel
    }
}

# slew along the trees
foreach clock {core_clk fab_clk} {
    lassign [clock_tree $clock] pins ends
    set limit [expr {[dict exists $clock_slew_limits $clock] ? [dict get $clock_slew_limits $clock] : ""}]
    foreach corner {SS FF} {
        set worst -1
        set over 0
        foreach pin $pins {
            with_output_to_variable text { report_slews -corner $corner -digits 3 $pin }
            if {![regexp {\^\s+([-\d.]+):([-\d.]+)\s+v\s+([-\d.]+):([-\d.]+)\s*$} $text -> low_rise high_rise low_fall high_fall]} {
                fail "no slews at [get_full_name $pin] in: [string trim $text]"
                continue
            }
            set slew [expr {max($high_rise, $high_fall)}]
            if {$slew > $worst} { set worst $slew; set worst_pin $pin }
            if {$limit ne "" && $slew > $limit} {
                incr over
                if {$over <= 5} { puts [format "clock:   %s %s %.1f ps at %s" $mode $corner $slew [get_full_name $pin]] }
            }
        }
        set against [expr {$limit eq "" ? "no clock-path limit in the SDC" : "limit $limit ps, $over pins over"}]
        puts [format "clock: %s %s %s slew at most %.1f ps over %d tree pins, at %s (%s)" \
            $mode $corner $clock $worst [llength $pins] [get_full_name $worst_pin] $against]
        if {$over} { fail "$clock slew over $limit ps at $over pins at $corner in $mode mode" }
    }
}

foreach failure $failures { puts "check-clock: FAIL, $failure" }
if {[llength $failures]} { exit 1 }
puts "check-clock: $mode pass"
