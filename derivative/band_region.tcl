# Context banks and link boundary registers of rxe_32g held in the band between the macro rows
# The placer pulled the record group's read registers east of the band, so its 512 read bits crossed the rows where
# the 128 outputs of its bank mux should. A region over the band west of the rows' east end keeps them there.

set block [ord::get_db_block]
set south_top 0
set north_bottom [[$block getCoreArea] yMax]
set rows_east 0
foreach inst [macros] {
    set box [$inst getBBox]
    if {[$box yMin] == [[$block getCoreArea] yMin]} { set south_top [expr {max($south_top, [$box yMax])}] }
    if {[$box yMax] == [[$block getCoreArea] yMax]} { set north_bottom [expr {min($north_bottom, [$box yMin])}] }
    set rows_east [expr {max($rows_east, [$box xMax])}]
}

set region [odb::dbRegion_create $block band]
odb::dbBox_create $region [[$block getCoreArea] xMin] $south_top $rows_east $north_bottom
$region setRegionType SUGGESTED
set group [odb::dbGroup_create $region band]
set held 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach pattern $band_cells {
        if {[regexp $pattern [$inst getName]]} {
            $group addInst $inst
            incr held
            break
        }
    }
}
# The bank muxes have no names of their own. A logic cell joins them when the read registers or cells that
# joined before drive most of its inputs, through buffers and inverters, level by level. Scan inputs don't count.
proc band_driver {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![single_input [$driver getMaster]]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set muxes 0
set front [lmap inst [$group getInsts] { expr {[regexp $band_read_registers [$inst getName]] ? $inst : [continue]} }]
for {set level 0} {$level < $band_mux_levels && [llength $front]} {incr level} {
    set candidates {}
    foreach inst $front {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set master [$load getMaster]
                if {[$master isSequential] || [$master isBlock] || [$load getGroup] ne "NULL"} continue
                if {[single_input $master]} {
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                    }
                } else {
                    dict set candidates [$load getName] $load
                }
            }
        }
    }
    set front {}
    dict for {name load} $candidates {
        set inputs 0
        set ours 0
        foreach iterm [$load getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            incr inputs
            set driver [band_driver [$iterm getNet]]
            if {$driver ne "" && [$driver getGroup] ne "NULL"} { incr ours }
        }
        if {2 * $ours > $inputs} { lappend front $load }
    }
    foreach load $front {
        $group addInst $load
        incr muxes
        incr held
    }
}

puts [format "place: %d cells held in the band (%d of them bank mux cells), x up to %.2f um, y %.2f to %.2f um" $held \
    $muxes [expr {double($rows_east) / [$block getDbUnitsPerMicron]}] [expr {double($south_top) / [$block getDbUnitsPerMicron]}] \
    [expr {double($north_bottom) / [$block getDbUnitsPerMicron]}]]
