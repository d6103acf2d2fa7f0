# ============================================================================
# pdn.tcl  Power grid with met4 and met5 straps
# ============================================================================

source flow/libraries.tcl
read_db $build_dir/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

proc on_grid {value} {
    expr {round($value / 0.005) * 0.005}
}

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net $power_net  -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net  -pin_pattern {^VPB$}
add_global_connection -net $power_net  -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -power $power_net -ground $ground_net

# ----------------------------------------------------------------------------
# SRAM rows and columns
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend macros $inst
    }
}
set row_bottoms [lsort -unique -real [lmap inst $macros {
    expr {[[$inst getBBox] yMin] / double($dbu)}
}]]
set column_lefts [lsort -unique -real [lmap inst $macros {
    expr {[[$inst getBBox] xMin] / double($dbu)}
}]]
set macro_width [expr {[[[lindex $macros 0] getBBox] getDX] / double($dbu)}]

# ----------------------------------------------------------------------------
# Ring straps
# ----------------------------------------------------------------------------
# Turned a quarter round, each SRAM has two met4 bars of each supply running
# east to west near its north and south edges. Each line of bars gets a met5
# strap across the die, which joins the five macros of a row to the channel
# straps. Both orientations in use put the bars at the same heights.
set sram [[ord::get_db] findMaster $sram_master]
set ring_straps {}
foreach mterm [$sram getMTerms] {
    switch [$mterm getName] {
        vccd1   { set net $power_net }
        vssd1   { set net $ground_net }
        default { continue }
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "met4"} continue
            foreach bottom $row_bottoms {
                set center [expr {$bottom - $core_bottom + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                lappend ring_straps [list $net $center]
            }
        }
    }
}
set ring_straps [lsort -real -index 1 $ring_straps]
if {[llength $ring_straps] != 8} {
    error "expected 8 lines of SRAM ring bars, found [llength $ring_straps]"
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins

# Each region gets the fewest met4 pairs that keep its pair pitch within
# its own limit, one pair at the middle of each equal share. Regions are
# taken from the macro columns: the west end, the channels between columns,
# the column spans (where the straps stop at the macros and serve the center
# channel and the gaps) and the east end.
set core_right [expr {[$core xMax] / double($dbu)}]
set west_right [expr {[lindex $column_lefts 0] - $macro_halo}]
set east_left [expr {[lindex $column_lefts end] + $macro_width + $macro_halo}]

set regions [list [list $core_left $west_right $west_strap_pitch]]
foreach left [lrange $column_lefts 0 end-1] next [lrange $column_lefts 1 end] {
    lappend regions [list [expr {$left + $macro_width + $macro_halo}] \
        [expr {$next - $macro_halo}] $channel_strap_pitch]
}
foreach left $column_lefts {
    lappend regions [list $left [expr {$left + $macro_width}] $center_strap_pitch]
}
lappend regions [list $east_left $core_right $east_strap_pitch]

# A strap centred midway between two met4 tracks takes 2 met4 and 4 met2
# tracks, against 3 and 5 when centred on a track.
set met4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer met4]]
set met4_tracks [$met4_grid getGridX]
set track_origin [expr {[lindex $met4_tracks 0] / double($dbu)}]
set track_pitch [expr {([lindex $met4_tracks 1] - [lindex $met4_tracks 0]) / double($dbu)}]

proc between_tracks {x} {
    global track_origin track_pitch
    expr {$track_origin + (floor(($x - $track_origin) / $track_pitch) + 0.5) * $track_pitch}
}

set core_width [expr {[$core dx] / double($dbu)}]
foreach region $regions {
    lassign $region left right limit
    set pairs [expr {max(1, int(ceil(($right - $left) / $limit)))}]
    set share [expr {($right - $left) / $pairs}]
    for {set pair 0} {$pair < $pairs} {incr pair} {
        set middle [expr {$left + ($pair + 0.5) * $share}]
        set power_x  [between_tracks [expr {$middle - $pair_separation / 2.0}]]
        set ground_x [between_tracks [expr {$middle + $pair_separation / 2.0}]]
        add_pdn_stripe -grid core -layer met4 -width $strap_width -starts_with POWER \
            -offset [on_grid [expr {$power_x - $core_left}]] \
            -spacing [on_grid [expr {$ground_x - $power_x - $strap_width}]] \
            -pitch $core_width -number_of_straps 1
    }
    puts [format "met4 straps %8.2f to %8.2f um  %d pairs  pair pitch %6.1f um" \
        $left $right $pairs $share]
}

# Offsets place strap centres from the core's south edge, and the met5
# straps run out to the die edge for the supply pins. Each line of ring bars
# pairs one supply with the other. Regular straps keep three strap widths of
# space from the ring straps, since pdngen silently drops one that stands
# closer.
set clearance [expr {4 * $strap_width}]
foreach {first second} $ring_straps {
    lassign $first net center
    set start [expr {$net eq $power_net ? "POWER" : "GROUND"}]
    set spacing [expr {[lindex $second 1] - $center - $strap_width}]
    add_pdn_stripe -grid core -layer met5 -width $strap_width -starts_with $start \
        -offset [on_grid $center] -spacing [on_grid $spacing] \
        -pitch $core_height -number_of_straps 1 -extend_to_boundary
}

# Regular met5 pairs fill the bands between the lines of ring straps.
set limits [concat [expr {$strap_width - $clearance}] \
    [lmap strap $ring_straps {lindex $strap 1}] \
    [expr {$core_height - $strap_width + $clearance}]]
foreach below [lrange $limits 0 end-1] above [lrange $limits 1 end] {
    set low  [expr {$below + $clearance}]
    set high [expr {$above - $clearance}]
    set pairs [expr {int(floor(($high - $low - $met5_pitch / 2.0) / $met5_pitch)) + 1}]
    if {$pairs > 0} {
        add_pdn_stripe -grid core -layer met5 -width $strap_width \
            -offset [on_grid $low] -pitch $met5_pitch -number_of_straps $pairs -extend_to_boundary
    }
}

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains Core \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# The chip's grid meets the block on met5 at its west and east edges, so
# every met5 strap gets a pin at both of its ends. Any pin that pdngen made
# is removed first.
set pin_length [expr {round(5.0 * $dbu)}]
set met5 [[ord::get_db_tech] findLayer met5]

foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    $bterm setIoType INOUT
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set ends 0

    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $met5} continue
            foreach {edge from to} [list \
                    [$die xMin] [$die xMin] [expr {[$die xMin] + $pin_length}] \
                    [$die xMax] [expr {[$die xMax] - $pin_length}] [$die xMax]] {
                if {[$box xMin] > $edge || [$box xMax] < $edge} continue
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $met5 $from [$box yMin] $to [$box yMax]
                $pin setPlacementStatus FIRM
                incr ends
            }
        }
    }
    puts "supply pins: $net_name has $ends met5 strap ends"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_power_grid -net $power_net -floorplanning
check_power_grid -net $ground_net -floorplanning

write_db $build_dir/3_pdn.odb
