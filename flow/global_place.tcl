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

# Tie cells beside some cells break npc.2.
set_placement_padding -masters $tie_cell -left 1 -right 1

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------
# Left free, any west unit that finds no room in the west end is drawn
# along the center channel towards the columns and the merge unit, and its
# own nets then cross every column. Global placement therefore tiles the
# west end with regions, each sized for its units at the region density:
# the stream units along the west edge, and the queue and the hash at the
# center channel's mouth. The merge unit fills the east end.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

set macro_left  [$core xMax]
set macro_right [$core xMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set macro_left  [expr {min($macro_left, [$box xMin])}]
    set macro_right [expr {max($macro_right, [$box xMax])}]
}
set halo [expr {round($macro_halo * $dbu)}]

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

proc hold_units {name pattern x_min y_min x_max y_max} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x_min $y_min $x_max $y_max
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    set density [expr {[unit_area $pattern] / (double($x_max - $x_min) * ($y_max - $y_min))}]
    puts [format "region %-10s %6d cells  %7.1f x %7.1f um  density %.3f" $name $count \
        [expr {($x_max - $x_min) / double($dbu)}] [expr {($y_max - $y_min) / double($dbu)}] $density]
}

set stream_units  {^u_(ebuf|header|repack)\.}
set lookup_units  {^u_(evq|hash)\.}

set west_left  [$core xMin]
set west_right [expr {$macro_left - $halo}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set stream_right [expr {round($west_left + [unit_area $stream_units] / ($region_density * $core_height))}]
set lookup_height [expr {round([unit_area $lookup_units] / ($region_density * ($west_right - $stream_right)))}]
set lookup_bottom [expr {([$core yMin] + [$core yMax] - $lookup_height) / 2}]

if {$stream_right >= $west_right || $lookup_height >= $core_height} {
    error "the west end is too small for its regions at a density of $region_density"
}

hold_units stream $stream_units $west_left [$core yMin] $stream_right [$core yMax]
hold_units lookup $lookup_units $stream_right $lookup_bottom $west_right [expr {$lookup_bottom + $lookup_height}]
hold_units merge {^u_merge\.} [expr {$macro_right + $halo}] [$core yMin] [$core xMax] [$core yMax]

# ----------------------------------------------------------------------------
# Port buffers and fanout trees
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell [lindex $port_buffer 0]

# Nets such as scan_en reach thousands of pins. Buffered before placement,
# they no longer stall the timing-driven placer's Steiner trees.
repair_design -pre_placement

# Fanout buffers join the region of the unit that they serve. Left free,
# the placer pushed those of the west end's nets out of the crowded west end
# into the first channel, at the north row's height, and those nets then
# crossed the first column's macros.
proc leaf_units {inst depth} {
    set units {}
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || $depth > 16} {
        return $units
    }
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^(u_[a-z_]+)\.} [$load getName] -> unit]} {
            lappend units $unit
        } elseif {![[$load getMaster] isBlock]} {
            lappend units {*}[leaf_units $load [expr {$depth + 1}]]
        }
    }
    lsort -unique $units
}

set unit_regions {
    u_ebuf    stream
    u_header  stream
    u_repack  stream
    u_evq     lookup
    u_hash    lookup
    u_merge   merge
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
