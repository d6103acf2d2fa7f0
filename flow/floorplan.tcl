# ============================================================================
# floorplan.tcl  Outline, SRAM rows, pins and taps
# ============================================================================

source flow/libraries.tcl

read_verilog $build_dir/synth.v
link_design $design_top

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# End of the core that holds a cell's unit, from its instance name
proc end_of {name} {
    global west_units east_units
    if {[regexp {^u_table\.u_column_} $name]} {
        return ""
    }
    regexp {^([a-z_]+)} $name -> unit
    if {$unit in $west_units} {
        return west
    }
    if {$unit in $east_units} {
        return east
    }
    return ""
}

# ----------------------------------------------------------------------------
# Macros and cell area
# ----------------------------------------------------------------------------
set macros {}
set cell_area 0.0
set end_area [dict create]
set scan_increase 0.0
set sram [[ord::get_db] findMaster $sram_master]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master} {
        lappend macros $inst
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]

    # Flops are replaced by their scan twins after the grid is built.
    set placed $area
    if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [$master getName] -> flop]} {
        set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$flop]
        if {$twin eq "NULL"} {
            error "no scan twin for [$master getName]"
        }
        set placed [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
        set scan_increase [expr {$scan_increase + $placed - $area}]
    }

    set end [end_of [$inst getName]]
    if {$end ne ""} {
        if {![dict exists $end_area $end]} {
            dict set end_area $end 0.0
        }
        dict set end_area $end [expr {[dict get $end_area $end] + $placed}]
    }
}

if {[llength $macros] != 10} {
    error "expected 10 instances of $sram_master, found [llength $macros]"
}

# The SRAM is placed a quarter turn round, so its LEF height is our width.
set macro_width  [expr {[$sram getHeight] / double($dbu)}]
set macro_height [expr {[$sram getWidth] / double($dbu)}]
set macro_area   [expr {10 * $macro_width * $macro_height}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Taps take one site in every tap pitch of each row.
set tap_share [expr {$site_width / (2.0 * $tap_distance)}]
set placed_area [expr {($cell_area + $scan_increase) * (1.0 + $placement_growth)}]
set planned_area [expr {$placed_area / (1.0 - $tap_share / $outline_utilization)}]
set free_area [expr {$planned_area / $outline_utilization}]

# The core takes the specification's aspect ratio, and the center channel
# gets the height that the two macro rows and the edge gaps leave.
set core_area [expr {$free_area + $macro_area}]
set rows [expr {int(round(sqrt($core_area / $aspect_ratio) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set center_height [expr {$core_height - 2 * $edge_gap - 2 * $macro_height}]
if {$center_height < $center_minimum} {
    error [format "center channel of %.1f um is below %.1f um" $center_height $center_minimum]
}

foreach end {west east} {
    if {![dict exists $end_area $end]} {
        error "no cells of the $end units"
    }
}
set west_area [dict get $end_area west]
set east_area [dict get $end_area east]

# Global routing counts capacity in square cells of 15 met2 pitches, and a
# cell that a macro edge cuts keeps little room for the pins along that
# edge. The column edges and the center-facing row edges are therefore set
# just inside a routing cell's boundary, so that the outer part of the cell
# stays free: the column pitch is a whole number of cells, and each row and
# column is shifted to the best phase that the sites and the met3 tracks
# allow.
set gcell [expr {15 * [[[ord::get_db_tech] findLayer met2] getPitch] / double($dbu)}]

# Each end is sized for its units at the end density, and the four column
# channels share the rest of the width, in whole routing cells of column
# pitch. The columns and their trigger patterns spread over the channels.
set core_width [expr {$core_area / $core_height}]
set west_need [expr {$west_area * (1.0 + $placement_growth) / ($end_density * $core_height) + $macro_halo}]
set east_need [expr {$east_area * (1.0 + $placement_growth) / ($east_end_density * $core_height) + $macro_halo}]
set column_pitch [expr {floor(($core_width - $west_need - $east_need - $macro_width) / 4.0 / $gcell) * $gcell}]
set column_pitch [expr {max($column_pitch, ceil(($macro_width + $channel_width) / $gcell) * $gcell)}]
set channel_width [expr {$column_pitch - $macro_width}]

set ends_width [expr {$core_width - 4 * $column_pitch - $macro_width}]
set west_width [expr {round($ends_width * $west_need / ($west_need + $east_need) / $site_width) * $site_width}]
set east_width [expr {round(($ends_width - $west_width) / $site_width) * $site_width}]
foreach end {west east} {
    set density [expr {[set ${end}_area] / (([set ${end}_width] - $macro_halo) * $core_height)}]
    if {$density > $end_density_limit} {
        error [format "the %s end would hold its units at a density of %.3f" $end $density]
    }
}

# The west macro edge lies one sixth of a cell inside a routing cell, and
# the east edge then falls at a similar depth.
set edge_depth [expr {$gcell / 6.0}]
set west_phase [expr {fmod($core_margin_x + $west_width, $gcell)}]
set west_shift [expr {fmod($gcell - $edge_depth - $west_phase + 2 * $gcell, $gcell)}]
set west_width [expr {$west_width + round($west_shift / $site_width) * $site_width}]
set core_width [expr {$west_width + $east_width + 5 * $macro_width + 4 * $channel_width}]

set core_left   $core_margin_x
set core_bottom $core_margin_y
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom \
                   [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]]
source $platform_dir/make_tracks.tcl

# ----------------------------------------------------------------------------
# SRAM placement
# ----------------------------------------------------------------------------
# Copy A is the north row and copy B the south row, with column k holding
# slice k. Port 0 address and control face the center channel in both rows,
# port 0 data faces east and port 1 data west.
set south_y [expr {$core_bottom + $edge_gap}]
set north_y [expr {$core_bottom + $core_height - $edge_gap - $macro_height}]

# Put the met4 data pins, spaced in steps of 0.68 um, on the met3 tracks
# that reach them. Of the track positions within one routing cell towards
# the center, the north row takes the one whose center-facing edge lies
# closest to one sixth of a cell inside a routing cell.
set track_phase 0.15
proc cell_phase {value} {
    global gcell
    expr {fmod($value + 100 * $gcell, $gcell)}
}

# The south row's top edge carries port 0's address and control pins, 1.06
# um deep, and their wires leave it northwards. The global router blocks a
# routing cell's vertical tracks wherever the macro reaches more than about
# 0.7 um into it, and puts a pin in the cell that holds the pin's centre.
# With the edge 1.11 um into a cell (runs to R039) that whole row of cells
# had no vertical capacity: 160 of the first global route's 370 overflow
# on R035's database lay there, on the pins' nets and on those of the cells
# beside them. With the edge 0.66 um into the cell, the pins' centres lie
# in it and it keeps its tracks (trial R039a: none left in that row and 5
# in the row below). Placed so, at 6 threads, the first global route of
# the route stage overflowed by 228, against 507 for run R039 at 8 (trial
# R039b). The macro height is a whole number of routing cells,
# so the row goes down to the first track position whose top edge lies in
# that window, which widens the center channel by as much as the south
# gap loses.
set south_y [expr {ceil(($south_y - $track_phase) / 0.68) * 0.68 + $track_phase}]
set best ""
for {set y $south_y} {$y >= $core_bottom + $south_gap_min} {set y [expr {$y - 0.68}]} {
    set phase [cell_phase [expr {$y + $macro_height}]]
    if {$phase > $south_edge_phase_min && $phase < $south_edge_phase_max} {
        set best $y
        break
    }
}
if {$best eq ""} {
    error "no south row position above a south gap of $south_gap_min um puts the top edge in its window"
}
set south_y $best

set north_y [expr {floor(($north_y - $track_phase) / 0.68) * 0.68 + $track_phase}]
set best $north_y
for {set y $north_y} {$y > $north_y - $gcell} {set y [expr {$y - 0.68}]} {
    if {abs([cell_phase $y] - ($gcell - $edge_depth)) < abs([cell_phase $best] - ($gcell - $edge_depth))} {
        set best $y
    }
}
set north_y $best

foreach inst $macros {
    set name [$inst getName]
    if {![regexp {u_column_([0-4])[./]u_copy_([ab])[./]u_macro$} $name -> column copy]} {
        error "macro $name is not in a table column and copy"
    }
    set x [expr {round(($core_left + $west_width + $column_pitch * $column) * $dbu)}]
    if {$copy eq "a"} {
        $inst setOrient R90
        $inst setLocation $x [expr {round($north_y * $dbu)}]
    } else {
        $inst setOrient MYR90
        $inst setLocation $x [expr {round($south_y * $dbu)}]
    }
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Routing keep-outs over the SRAMs
# ----------------------------------------------------------------------------
# Nothing but the grid crosses a macro, so signals take the channels. The
# keep-out stops short of the edges to leave the pins reachable.
set pin_depth 2.0
foreach inst $macros {
    set box [$inst getBBox]
    foreach layer {met1 met2 met3 met4} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [expr {[$box xMin] + round($pin_depth * $dbu)}] \
            [expr {[$box yMin] + round($pin_depth * $dbu)}] \
            [expr {[$box xMax] - round($pin_depth * $dbu)}] \
            [expr {[$box yMax] - round($pin_depth * $dbu)}]
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Streams enter on the west and leave on the east, facing the center
# channel. Pins beside a macro row sent the egress nets round the macro
# corner, where the global route overflowed (trial of run R022).
# Clocks, resets and scan go south: the word side at the west end, the core
# clock and reset in the channel west of the middle column.
set middle_y [expr {$die_height / 2.0}]
set stream_pin_span [expr {min($stream_pin_span, ($north_y - $south_y - $macro_height) / 2.0 - $pin_end_margin)}]

proc in_bit_order {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}

set_io_pin_constraint -region left:[expr {$middle_y - $stream_pin_span}]-$middle_y \
    -pin_names [in_bit_order ingress_*] -group -order
set_io_pin_constraint -region left:$middle_y-[expr {$middle_y + $stream_pin_span}] \
    -pin_names [in_bit_order hdr_*] -group -order
set_io_pin_constraint -region right:[expr {$middle_y - $stream_pin_span}]-$middle_y \
    -pin_names [in_bit_order egress_*] -group -order
set_io_pin_constraint -region right:$middle_y-[expr {$middle_y + $stream_pin_span}] \
    -pin_names [in_bit_order result_*] -group -order

# South regions from west to east: the west end, the four channels and the
# east end. Each core scan chain has its pins in one of them, so that the
# chains can be stitched by location.
set south_regions [list $core_left [expr {$core_left + $west_width - $macro_halo}]]
foreach channel {1 2 3 4} {
    set right [expr {$core_left + $west_width + $channel * $column_pitch}]
    lappend south_regions [expr {$right - $channel_width + $macro_halo}] [expr {$right - $macro_halo}]
}
lappend south_regions [expr {$core_left + $west_width + 4 * $column_pitch + $macro_width + $macro_halo}] \
    [expr {$core_left + $core_width}]

set south_pins {
    {word_clk word_rst_n scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
    {scan_in[2] scan_out[2]}
    {core_rst_n scan_en test_mode scan_in[3] scan_out[3]}
    {scan_in[4] scan_out[4]}
    {scan_in[5] scan_out[5]}
    {scan_in[6] scan_out[6] scan_in[7] scan_out[7]}
}
foreach {low high} $south_regions pins $south_pins {
    set_io_pin_constraint -region bottom:$low-$high -pin_names $pins
}

# The core clock takes the widest part of channel 2 or 3 that lies in the
# middle fifth of the south edge, where the clock trunk starts.
set clock_span {0 0}
foreach index {4 6} {
    lassign [lrange $south_regions $index [expr {$index + 1}]] low high
    set low [expr {max($low, 0.4 * $die_width + 10.0)}]
    set high [expr {min($high, 0.6 * $die_width - 10.0)}]
    if {$high - $low > [lindex $clock_span 1] - [lindex $clock_span 0]} {
        set clock_span [list $low $high]
    }
}
set_io_pin_constraint -region bottom:[join $clock_span -] -pin_names core_clk

place_pins -hor_layers $pin_layer_ew -ver_layers $pin_layer_ns \
    -min_distance 4 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------
repair_tie_fanout -separation 5 [get_lib_pins */$tie_cell/LO]
repair_tie_fanout -separation 5 [get_lib_pins */$tie_cell/HI]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set tap_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set master [$inst getMaster]
        set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($placed_area + $tap_area) / ($core_area - $macro_area)}]

set report [open $build_dir/reports/floorplan.txt w]
foreach {label value} [list \
        "die width um"             $die_width \
        "die height um"            $die_height \
        "core width um"            $core_width \
        "core height um"           $core_height \
        "aspect ratio"             [expr {$core_width / $core_height}] \
        "west end width um"        $west_width \
        "east end width um"        $east_width \
        "west units area um2"      $west_area \
        "west end density"         [expr {$west_area / (($west_width - $macro_halo) * $core_height)}] \
        "east units area um2"      $east_area \
        "east end density"         [expr {$east_area / (($east_width - $macro_halo) * $core_height)}] \
        "channel width um"         $channel_width \
        "center channel um"        [expr {$north_y - $south_y - $macro_height}] \
        "south gap um"             [expr {$south_y - $core_bottom}] \
        "north gap um"             [expr {$core_bottom + $core_height - $north_y - $macro_height}] \
        "synthesized cell area um2" $cell_area \
        "scan increase um2"        $scan_increase \
        "placed cell area um2"     $placed_area \
        "tap area um2"             $tap_area \
        "macro area um2"           $macro_area \
        "planned utilization"      $utilization] {
    puts $report [format "%-28s %12.3f" $label $value]
}
close $report
puts [exec cat $build_dir/reports/floorplan.txt]

write_db $build_dir/2_floorplan.odb
