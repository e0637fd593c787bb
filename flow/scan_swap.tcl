# Scan flops for rxe: every flip-flop but those of the reset synchronisers becomes its scan twin

source [file join [file dirname [info script]] kit.tcl]
read_libraries

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# The reset synchronisers stay plain: their first stage reads a reset port, their second the first.
set first_stage {}
foreach port {core_rst_n fab_rst_n} {
    foreach inst [flops_behind [[$block findBTerm $port] getNet]] { lappend first_stage $inst }
}
set synchroniser $first_stage
foreach inst $first_stage {
    foreach next [flops_behind [[$inst findITerm QN] getNet]] { lappend synchroniser $next }
}
set synchroniser [lsort -unique $synchroniser]
puts "scan: reset synchronisers keep [llength $synchroniser] plain flops: [lmap inst $synchroniser { $inst getName }]"

# The twin has two more pins, which the database's own swap refuses, so each flop is made anew under its name.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq "" || $inst in $synchroniser} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    dict for {pin net} $nets { if {$net ne "NULL"} { [$inst findITerm $pin] connect $net } }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped"
global_connect

write_stage
