# Floorplan of rxe: the fixed die and core, macro rows, pins, reserved tracks, taps and padding

source [file join [file dirname [info script]] kit.tcl]
read_libraries

read_kit_lefs
read_verilog $::env(NETLIST)
link_design $design_name
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

proc master_area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

# area at placement start, with every flip-flop already a scan flop
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
        incr flops
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
set tap_area [master_area [[ord::get_db] findMaster $tap_master]]

# Macro pins must land on M4 tracks. That fixes the macro's y modulo the track pitch in each orientation, so the core's
# south and north edges must suit, with the macros on track and flush with them.
set pitch [dbu $pin_track_pitch]
set residues {}
foreach name $macro_masters {
    set master [[ord::get_db] findMaster $name]
    foreach term [$master getMTerms] {
        if {[$term getSigType] ne "SIGNAL"} continue
        set box [[lindex [$term getMPins] 0] getGeometry]
        set centre [expr {([[lindex $box 0] yMin] + [[lindex $box 0] yMax]) / 2}]
        break
    }
    set macro_height [$master getHeight]
    lappend residues [list [expr {([dbu $pin_track_offset] - $centre) % $pitch}] \
        [expr {([dbu $pin_track_offset] - ($macro_height - $centre)) % $pitch}] $macro_height]
}
if {[llength [lsort -unique $residues]] != 1} { error "floorplan: the macros want different track offsets: $residues" }
lassign [lindex $residues 0] south north macro_height

# The die and core are fixed figures of the settings, drawn at the RTL freeze (plan, Floorplan). Each rule that chose
# them is checked here, so that a changed figure that breaks one stops the stage.
lassign $die_size die_x1 die_y1
lassign $core_box core_x0 core_y0 core_x1 core_y1
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set rows [expr {round($height / $row_height)}]
set lane [dbu [expr {$reserved_pitch * $reserved_every}]]
set problems {}
if {[dbu $width] % [dbu $site_width]} { lappend problems "core width $width um is not a whole number of sites" }
if {[dbu $height] != $rows * [dbu $row_height]} { lappend problems "core height $height um is not a whole number of rows" }
if {[dbu $core_x0] % [dbu $site_width]} { lappend problems "core x $core_x0 um is off the site grid" }
if {([dbu $core_y0] - $south) % $pitch} { lappend problems "the south macros' pins miss the M4 tracks" }
if {([dbu $core_y1] - $macro_height - $north) % $pitch} { lappend problems "the north macros' pins miss the M4 tracks" }
# A reserved track at offset o from one edge lies at o from the opposite edge too when the side is 2o past a whole
# number of reserved steps: mirrored or turned, the block's reserved tracks are then the same tracks.
foreach side {x y} size [list $die_x1 $die_y1] {
    if {([dbu $size] - 2 * [dbu $reserved_offset]) % $lane} {
        lappend problems "die $side size $size um is not 2 x $reserved_offset um past a multiple of [um $lane] um"
    }
}
# Mirrored, a pin on a pin track (offset o, pitch p) at one edge lands at the side minus o from the other, that is
# (side - 2o) mod p off the chip's tracks. On a side 0.032 um past a multiple of 0.256 um the least miss is 0.008 um,
# within the pins' 0.024 um width; a side that misses by half a pitch would leave every mirrored pin between tracks.
foreach side {x y} size [list $die_x1 $die_y1] {
    set miss [expr {([dbu $size] - 2 * [dbu $pin_track_offset]) % $pitch}]
    set miss [expr {min($miss, $pitch - $miss)}]
    if {$miss > [dbu 0.008]} {
        lappend problems "die $side size $size um puts mirrored pins [um $miss] um off the [um $pitch] um pin tracks, over 0.008 um"
    }
}
if {[llength $problems]} { error "floorplan: [join $problems {; }]" }

set tap_estimate [expr {$rows * (ceil($width / $tap_distance) + 6) * $tap_area}]
set core_area [expr {$width * $height}]
set start_utilisation [expr {($cell_area + $macro_area + $tap_estimate) / $core_area}]
puts [format "floorplan: cells %.1f um2 (%d scan flops), macros %.1f um2, taps about %.1f um2" \
    $cell_area $flops $macro_area $tap_estimate]
puts [format "floorplan: die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um, aspect %.3f, %d rows" \
    $die_x1 $die_y1 [expr {$die_x1 * $die_y1}] $width $height [expr {$width / $height}] $rows]
puts [format "floorplan: utilisation at placement start %.1f%%, band %.0f%% to %.0f%%" [expr {100 * $start_utilisation}] \
    [expr {100 * [lindex $utilisation_band 0]}] [expr {100 * [lindex $utilisation_band 1]}]]
if {$start_utilisation < [lindex $utilisation_band 0] || $start_utilisation > [lindex $utilisation_band 1]} {
    error "floorplan: utilisation at placement start [format %.1f%% [expr {100 * $start_utilisation}]] is outside the plan's band"
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# macro rows
# The south row holds banks 0 and 1 of each context group and the tweak key, the north row banks 2 and 3 and the
# data key. Pairs stand back to back with their pins on the outer edges, facing the channels.
set pairs {}
set keys {}
foreach inst [macros] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        set role ""
        foreach {word pattern} $key_roles { if {[regexp -nocase $pattern $name]} { set role $word; break } }
        if {$role eq ""} { error "floorplan: no key role in the name $name" }
        dict set keys $role $inst
        continue
    }
    set group ""
    foreach {word pattern} $context_groups { if {[regexp -nocase $pattern $name]} { set group $word; break } }
    if {$group eq "" || ![regexp {.*\D(\d+)\D*$} $name -> bank]} { error "floorplan: no group or bank in the name $name" }
    dict set pairs $group $bank $inst
}

set macro_rise [um $macro_height]
set macro_x [expr {$core_x0 + $macro_channel}]
set pair_width 0.0
foreach {word pattern} $context_groups {
    foreach {row banks} {south {0 1} north {2 3}} {
        set x $macro_x
        foreach bank $banks side {west east} {
            set inst [dict get $pairs $word $bank]
            set y [expr {$row eq "south" ? $core_y0 : $core_y1 - $macro_rise}]
            set orient [dict get {south,west R0 south,east MY north,west MX north,east R180} $row,$side]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
            set x [expr {$x + [um [[$inst getMaster] getWidth]]}]
        }
    }
    set pair_width [expr {$x - $macro_x}]
    set macro_x [expr {$x + $macro_channel}]
}
foreach {role row} {tweak south data north} {
    set inst [dict get $keys $role]
    set y [expr {$row eq "south" ? $core_y0 : $core_y1 - $macro_rise}]
    place_macro -macro_name [$inst getName] -location [list $macro_x $y] -orientation [expr {$row eq "south" ? "MY" : "R180"}]
}
set rows_east [expr {$macro_x + [um [[[dict get $keys tweak] getMaster] getWidth]]}]
set band_y0 [expr {$core_y0 + $macro_rise}]
set band_y1 [expr {$core_y1 - $macro_rise}]
puts [format "floorplan: macro rows end at x %.2f um, band %.2f to %.2f um" $rows_east $band_y0 $band_y1]

foreach inst [macros] {
    lassign [$inst getLocation] x y
    set top [expr {$y + [[$inst getMaster] getHeight]}]
    if {$y != [dbu $core_y0] && $top != [dbu $core_y1]} { error "floorplan: [$inst getName] is not flush with a core edge" }
    $inst setPlacementStatus FIRM
    set halo [dbu $macro_halo]
    $inst setHalo $halo $halo $halo $halo
}

# The placer would fill the pin channels with logic and crowd their mouths, so they only take what repair adds.
for {set channel 0} {$channel < 4} {incr channel} {
    set x0 [expr {$core_x0 + $channel * ($pair_width + $macro_channel)}]
    set x1 [expr {$x0 + $macro_channel}]
    foreach {y0 y1} [list $core_y0 $band_y0 $band_y1 $core_y1] {
        set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
        $blockage setSoft
    }
}

# pins
set band_mid [expr {($band_y0 + $band_y1) / 2}]
set link_ports [get_ports {link_*}]
set east_ports [get_ports {dma_* sts_*}]
set ahb_ports [get_ports {ahb_* fab_clk fab_rst_n}]
set scan_ports [get_ports {scan_*}]
set link_span [expr {max(($band_y1 - $band_y0) + 20.0, 40.0)}]
set_io_pin_constraint -pin_names $link_ports -region [format "left:%.2f-%.2f" \
    [expr {$band_mid - $link_span / 2}] [expr {$band_mid + $link_span / 2}]]
set_io_pin_constraint -pin_names $east_ports -region [format "right:%.2f-%.2f" $core_y0 $core_y1]
set_io_pin_constraint -pin_names $ahb_ports -region [format "top:%.2f-%.2f" \
    [expr {$rows_east + 0.05 * ($core_x1 - $rows_east)}] [expr {$rows_east + 0.35 * ($core_x1 - $rows_east)}]]
set_io_pin_constraint -pin_names $scan_ports -region [format "bottom:%.2f-%.2f" \
    [expr {$rows_east + 0.45 * ($core_x1 - $rows_east)}] [expr {$rows_east + 0.75 * ($core_x1 - $rows_east)}]]
place_pin -pin_name core_clk -layer $pin_layer_horizontal -location [list 0 [expr {$core_y0 + $clock_pin_offset}]] \
    -pin_size {0.4 0.024} -force_to_die_boundary
place_pin -pin_name core_rst_n -layer $pin_layer_horizontal -location [list 0 [expr {$core_y0 + $reset_pin_offset}]] \
    -pin_size {0.4 0.024} -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# A derivative keeps a released block's pin order on its west and east edges, at the places that the pin placer
# chose for its own outline: the k-th place of an edge, from the south, takes the k-th pin of the released order.
if {[info exists pin_order_file]} {
    set channel [open $pin_order_file]
    set released {}
    foreach line [split [read $channel] \n] {
        if {[string match #* $line] || [string match pin,* $line] || $line eq ""} continue
        lassign [split $line ,] name side
        dict lappend released $side $name
    }
    close $channel
    set moved 0
    dict for {side names} $released {
        set places {}
        foreach name $names {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { error "floorplan: no pin $name of the released order" }
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                [expr {[$box dx]}] [expr {[$box dy]}]]
        }
        set places [lsort -integer -index 1 $places]
        foreach name $names place $places {
            lassign $place x y dx dy
            place_pin -pin_name $name -layer $pin_layer_horizontal -location [list [um $x] [um $y]] \
                -pin_size [list [um $dx] [um $dy]]
            incr moved
        }
    }
    puts "floorplan: $moved pins in the released order of $pin_order_file"
}

# A speed grade is a drop-in for a released block: every pin takes the place, layer and size that the released abstract
# gives it, and a signal pin that the abstract or the netlist lacks stops the stage. The clock and reset pins stay fixed, as
# in the released layout, and the rest placed.
if {[info exists pin_places_lef]} {
    set channel [open $pin_places_lef]
    set pins [dict create]
    set name ""
    foreach line [split [read $channel] \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            PIN { set name [lindex $words 1] }
            USE { if {[lindex $words 1] in {POWER GROUND}} { set name "" } }
            LAYER { if {$name ne ""} { set layer [lindex $words 1] } }
            RECT {
                if {$name ne "" && ![dict exists $pins $name]} {
                    lassign [lrange $words 1 4] x0 y0 x1 y1
                    dict set pins $name [list $layer $x0 $y0 $x1 $y1]
                }
            }
            END { if {[lindex $words 1] eq $name} { set name "" } }
        }
    }
    close $channel
    foreach bterm [$block getBTerms] {
        if {![dict exists $pins [$bterm getName]]} { error "floorplan: pin [$bterm getName] is not in $pin_places_lef" }
    }
    dict for {name shape} $pins {
        lassign $shape layer x0 y0 x1 y1
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "floorplan: the netlist has no pin $name of $pin_places_lef" }
        place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        if {$name ni {core_clk core_rst_n}} {
            foreach bpin [$bterm getBPins] { $bpin setPlacementStatus PLACED }
        }
    }
    puts "floorplan: [dict size $pins] pins at the places of $pin_places_lef"
}

# reserved tracks
# The first M6 and M7 track, 0.016 um from the die origin, and every fourth after it (0.016 + 0.256 k um) stay free
# for the chip's own routing over the block. A narrow blockage on each keeps block wires off the track and leaves its
# neighbours usable at minimum spacing.
set reserved 0
foreach layer_name $reserved_layers {
    set layer [$tech findLayer $layer_name]
    set step [expr {$reserved_pitch * $reserved_every}]
    set half [expr {$reserved_width / 2}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        for {set y $reserved_offset} {$y < $die_y1} {set y [expr {$y + $step}]} {
            odb::dbObstruction_create $block $layer 0 [dbu [expr {$y - $half}]] [dbu $die_x1] [dbu [expr {$y + $half}]]
            incr reserved
        }
    } else {
        for {set x $reserved_offset} {$x < $die_x1} {set x [expr {$x + $step}]} {
            odb::dbObstruction_create $block $layer [dbu [expr {$x - $half}]] 0 [dbu [expr {$x + $half}]] [dbu $die_y1]
            incr reserved
        }
    }
}
puts "floorplan: $reserved reserved tracks blocked"

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Short rows beside the macros can be left without a tap. tapcell drops such pieces, and we make sure none is left.
set tap [[ord::get_db] findMaster $tap_master]
set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap} continue
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
}
set bare 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set xs [expr {[dict exists $tapped [$box yMin]] ? [dict get $tapped [$box yMin]] : {}}]
    if {![llength [lmap x $xs { expr {$x >= [$box xMin] && $x < [$box xMax] ? $x : [continue]} }]]} { incr bare }
}
if {$bare} { error "floorplan: $bare rows without a tap" }
puts "floorplan: [llength [$block getRows]] rows, each with a tap"

puts "floorplan: [pad_crowded_masters] masters padded"

write_stage
