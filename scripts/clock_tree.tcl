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
