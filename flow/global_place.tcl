# ============================================================================
# global_place.tcl  Timing-driven global placement and design repair
# ============================================================================

source flow/libraries.tcl
source flow/report.tcl
read_db $build_dir/4_scan.odb
read_sdc $flow_sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $dont_use_cells]

# Tie cells and and2_0 beside some cells break npc.2 (settings/place.tcl).
set_placement_padding -masters $npc_padded_cells -left 1 -right 1

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------
# The stream units fill the west end and the merge unit the middle of the
# east end. The evaluation queue and the
# hash sit in the center channel at the mouth of the west end, where the
# column bus and the table addresses leave for the columns and the macros'
# center-facing pins. Each region is one box, since the placer takes a
# region as its bounding box. The table columns with their window copies
# and trigger patterns are left free to spread over the column channels and
# the center channel between their macros.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

set macro_left  [$core xMax]
set macro_right [$core xMin]
set center_bottom [$core yMin]
set center_top    [$core yMax]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set macro_left  [expr {min($macro_left, [$box xMin])}]
    set macro_right [expr {max($macro_right, [$box xMax])}]
    if {[$box yMax] < $middle} {
        set center_bottom [expr {max($center_bottom, [$box yMax])}]
    } else {
        set center_top [expr {min($center_top, [$box yMin])}]
    }
}
set halo [expr {round($macro_halo * $dbu)}]
set center_bottom [expr {$center_bottom + $halo}]
set center_top    [expr {$center_top - $halo}]

# Cell area in dbu squared of the instances whose names match
proc unit_area {pattern} {
    global block
    set area 0.0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    return $area
}

proc hold_units {name pattern boxes} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    set room 0.0
    foreach box $boxes {
        lassign $box x_min y_min x_max y_max
        odb::dbBox_create $region $x_min $y_min $x_max $y_max
        set room [expr {$room + double($x_max - $x_min) * ($y_max - $y_min)}]
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    puts [format "region %-8s %6d cells  %9.0f um2 in %9.0f um2  density %.3f" $name $count \
        [expr {[unit_area $pattern] / ($dbu * $dbu)}] [expr {$room / ($dbu * $dbu)}] \
        [expr {[unit_area $pattern] / $room}]]
}

set stream_units {^u_(ebuf|header|repack|word_reset|core_reset)\.}
set lookup_units {^u_(evq|hash)\.}
set merge_units  {^u_merge\.}

set center_height [expr {$center_top - $center_bottom}]
set lookup_right [expr {round($macro_left + [unit_area $lookup_units] / ($region_density * $center_height))}]

# The merge unit takes the east end's width about the middle of the core,
# as tall as it needs. Held in a strip 145 um wide, its decode and rule nets
# overflowed the strip's vertical tracks by 3,001, and held in the center
# channel over column 4 they overflowed its horizontal tracks (run R022).
set merge_left [expr {$macro_right + $halo}]
set merge_height [expr {[unit_area $merge_units] / ($merge_density * ([$core xMax] - $merge_left))}]
set merge_bottom [expr {round($middle - $merge_height / 2)}]
set merge_top [expr {round($middle + $merge_height / 2)}]

hold_units stream $stream_units [list [list [$core xMin] [$core yMin] [expr {$macro_left - $halo}] [$core yMax]]]
hold_units lookup $lookup_units [list [list $macro_left $center_bottom $lookup_right $center_top]]
hold_units merge  $merge_units  [list [list $merge_left $merge_bottom [$core xMax] $merge_top]]

# Column 2 holds trigger patterns 2 and 5. Left free, both clustered at the
# column's east side, towards the merge unit, and the route stage's global
# route overflowed by 496 horizontally in the center channel there and by
# 246 in the channel east of the column (run R028). Each pattern is held in
# half of the center channel's width at column 2, pattern 2 in the west
# half: the trial global route fell from 959 to 490 overflow (R028b).
set column_2 {}
foreach inst [$block getInsts] {
    if {[string match "u_table.u_column_2.u_copy_*" [$inst getName]] && [[$inst getMaster] isBlock]} {
        lappend column_2 [$inst getBBox]
    }
}
if {[llength $column_2] != 2} {
    error "expected the two macros of column 2, found [llength $column_2]"
}
set column_2_left   [tcl::mathfunc::min {*}[lmap box $column_2 {$box xMin}]]
set column_2_right  [tcl::mathfunc::max {*}[lmap box $column_2 {$box xMax}]]
set column_2_middle [expr {($column_2_left + $column_2_right) / 2}]
hold_units pattern_2 {^u_table\.u_column_2\.g_pattern\\?\[2\\?\]\.} \
    [list [list $column_2_left $center_bottom $column_2_middle $center_top]]
hold_units pattern_5 {^u_table\.u_column_2\.g_pattern\\?\[5\\?\]\.} \
    [list [list $column_2_middle $center_bottom $column_2_right $center_top]]

# ----------------------------------------------------------------------------
# Port buffers and fanout trees
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell [lindex $port_buffer 0]

# Nets such as scan_en reach thousands of pins. Buffered before placement,
# they no longer stall the timing-driven placer's Steiner trees.
repair_design -pre_placement

# Fanout buffers join the region of the unit that they serve. Left free,
# the placer pushed those of a crowded region's nets into the nearest
# channel, and the region's own nets then crossed the macros beside it.
# The trigger patterns of column 2 count as units of their own, since each
# has a region. Left free, the fanout buffers of trigger pattern 5, which
# column 2's window copy drives from the east, stood in a wall at the
# region's east edge: on run R035's placement 75 of its 119 buffers (buf_12
# with 34 loads) lie at x 1,550 to 1,600 um, where the route left 103 of its
# 196 markers, while those of pattern 2 spread over its region (record
# R039).
proc load_unit {name} {
    if {[regexp {^u_table\.u_column_2\.g_pattern\\?\[([25])\\?\]\.} $name -> pattern]} {
        return pattern_$pattern
    }
    if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
        return $unit
    }
    return ""
}

proc leaf_units {inst depth} {
    set units {}
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || $depth > 16} {
        return $units
    }
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set unit [load_unit [$load getName]]
        if {$unit ne ""} {
            lappend units $unit
        } elseif {![[$load getMaster] isBlock]} {
            lappend units {*}[leaf_units $load [expr {$depth + 1}]]
        }
    }
    lsort -unique $units
}

set unit_regions {
    u_ebuf       stream
    u_header     stream
    u_repack     stream
    u_evq        lookup
    u_word_reset stream
    u_core_reset stream
    u_hash       lookup
    u_merge      merge
    pattern_2    pattern_2
    pattern_5    pattern_5
}
set unit_groups [dict create]
foreach group [$block getGroups] {
    dict set unit_groups [$group getName] $group
}
set joined [dict create]
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [regexp {^u_} [$inst getName]]} continue
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set regions [lsort -unique [lmap unit [leaf_units $inst 0] {
        expr {[dict exists $unit_regions $unit] ? [dict get $unit_regions $unit] : "none"}
    }]]
    if {[llength $regions] == 1 && $regions ne "none"} {
        [dict get $unit_groups $regions] addInst $inst
        dict incr joined $regions
    }
}
puts "fanout buffers joining regions: $joined"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# One timing-driven pass at 60% overflow, since each pass rebuffers every
# driver and takes about five minutes here. The pass only reweights nets:
# buffers that it kept belonged to no region but stood inside one, and the
# placement diverged pushing them out. The placer's default step limit of
# 1.05 diverged at about 20% overflow on this floorplan, with cells left on
# the SRAMs, and a limit of 1.0 converges.
global_placement -timing_driven -timing_driven_net_reweight_overflow $timing_overflow \
    -keep_resize_below_overflow 0 -density $place_density -max_phi_coef $place_step_limit

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Design repair
# ----------------------------------------------------------------------------
repair_design

# New buffers and resized cells join the supply nets.
global_connect

# The regions have served their purpose once the units are in place.
# Legalization and later repair then move cells freely, since buffers that
# the timing-driven placer added to a held unit's nets belong to no region.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage 5_global_place

write_db $build_dir/5_global_place.odb
