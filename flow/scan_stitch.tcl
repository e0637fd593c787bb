# Scan chains of rxe, stitched by location after the first global placement

set block [ord::get_db_block]

# clock domain of each scan flop, traced back through buffers and clock gates to its port
proc clock_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[single_input $master]} {
            foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set net [$iterm getNet] } }
        } else {
            return ""
        }
    }
}

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni {core_clk fab_clk}} { error "scan: [$inst getName] is clocked from '$port'" }
    dict lappend domains $port $inst
}

# A flop whose data comes from the other clock is a synchroniser's first stage, which no chain may end on.
proc crossing {inst domain} {
    set seen {}
    set nets [list [[$inst findITerm D] getNet]]
    for {set level 0} {$level < 6 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set source [$iterm getInst]
                if {[dict exists $seen [$source getName]]} continue
                dict set seen [$source getName] 1
                if {[[$source getMaster] isSequential]} {
                    set clock [$source findITerm CLK]
                    if {$clock ne "NULL" && [clock_port [$clock getNet]] ne $domain} { return 1 }
                    continue
                }
                foreach input [$source getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
                }
            }
        }
        set nets $next
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each domain's flops are cut into stripes of equal count by x. A chain climbs the west half of its stripe and
# comes down the east half, so both its ends lie near the scan pins on the south edge.
proc order_chains {insts count} {
    set placed [lmap inst $insts { list $inst {*}[centre $inst] }]
    set placed [lsort -integer -index 1 $placed]
    set total [llength $placed]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set stripe [lrange $placed [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set middle [expr {[llength $stripe] / 2}]
        set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$middle - 1}]]]
        set down [lsort -integer -decreasing -index 2 [lrange $stripe $middle end]]
        lappend chains [lmap entry [concat $up $down] { lindex $entry 0 }]
    }
    return $chains
}

set fabric_count [llength $fabric_chains]
set core_chains [lmap chain [order_chains [dict get $domains core_clk] [expr {$scan_chains - $fabric_count}]] { list core_clk $chain }]
set fabric [lmap chain [order_chains [dict get $domains fab_clk] $fabric_count] { list fab_clk $chain }]

set assigned {}
set core_index 0
set fabric_index 0
for {set index 0} {$index < $scan_chains} {incr index} {
    if {$index in $fabric_chains} {
        lappend assigned $index {*}[lindex $fabric $fabric_index]
        incr fabric_index
    } else {
        lappend assigned $index {*}[lindex $core_chains $core_index]
        incr core_index
    }
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_net_$name"]
        $bterm connect $net
    }
    return $net
}

set stitched 0
foreach {index domain chain} $assigned {
    for {set last [expr {[llength $chain] - 1}]} {$last > 0 && [crossing [lindex $chain $last] $domain]} {incr last -1} {}
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The output leaves its tie cell for the chain's last flop.
    set out [$block findBTerm "scan_out\[$index\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    if {$old ne "NULL"} { remove_dead_drivers $old }
    incr stitched [llength $chain]
    puts "scan: chain $index on $domain, [llength $chain] flops"
}
puts "scan: $stitched flops in $scan_chains chains"
