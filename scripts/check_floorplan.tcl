# ============================================================================
# check_floorplan.tcl  Placed block against its floorplan and scan targets
# ============================================================================

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set results {}

proc judge {item passed figure} {
    lappend ::results [list $item [expr {$passed ? "pass" : "FAIL"}] $figure]
}

proc um {value} {
    format %.2f [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Instances by kind
# ----------------------------------------------------------------------------
set macros {}
set cell_area 0.0
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }

    # Fill cells only take what the placed cells leave.
    if {[$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isSequential] && ![string match *clkp* [$master getName]]} {
        lappend flops $inst
    }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
}
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
set aspect [expr {[$core dx] / double([$core dy])}]

judge "macro count" [expr {[llength $macros] == 10}] [llength $macros]
judge "utilization within 0.45 +- 0.03" [expr {abs($utilization - $target_utilization) <= 0.03}] \
    [format %.3f $utilization]
judge "aspect ratio within 1.7 +- 0.1" [expr {abs($aspect - 1.7) <= 0.1}] [format %.3f $aspect]

# ----------------------------------------------------------------------------
# Macro rows, orientation and spacing
# ----------------------------------------------------------------------------
# Copy A forms the north row and copy B the south row, slice k in column k
# from the west. Both rows face port 0 control to the center channel.
set columns [dict create]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![regexp {u_column_([0-4])[./]u_copy_([ab])[./]u_macro$} $name -> column copy]} {
        judge "macro $name in a column and copy" 0 $name
        continue
    }
    set wanted [expr {$copy eq "a" ? "R90" : "MYR90"}]
    judge "$name orientation" [expr {[$inst getOrient] eq $wanted}] [$inst getOrient]

    set north [expr {[$box yMin] > [$core yCenter]}]
    judge "$name row" [expr {$north == ($copy eq "a")}] [expr {$north ? "north" : "south"}]
    dict set columns $copy $column [$box xMin]

    set low_gap [expr {[$box yMin] - [$core yMin]}]
    set high_gap [expr {[$core yMax] - [$box yMax]}]
    set edge [expr {$copy eq "a" ? $high_gap : $low_gap}]
    # The south row sits lower, at the depth that keeps its top edge's
    # routing cells free (floorplan.tcl), and at least south_gap_min off
    # the core edge.
    set least [expr {$copy eq "a" ? $edge_gap : $south_gap_min}]
    judge "$name gap to die edge" [expr {$edge >= round($least * $dbu)}] [um $edge]
}

foreach copy {a b} {
    if {![dict exists $columns $copy]} continue
    set lefts [lmap column {0 1 2 3 4} {dict get $columns $copy $column}]
    judge "copy $copy columns west to east" [expr {$lefts eq [lsort -integer $lefts]}] $lefts
    set width [[[lindex $macros 0] getBBox] getDX]
    foreach left [lrange $lefts 0 end-1] right [lrange $lefts 1 end] {
        set channel [expr {$right - $left - $width}]
        judge "copy $copy channel at [um $left]" [expr {$channel >= round(($channel_width - 0.5) * $dbu)}] [um $channel]
    }
    judge "copy $copy west end" [expr {[lindex $lefts 0] - [$core xMin] >= round($channel_width * $dbu)}] \
        [um [expr {[lindex $lefts 0] - [$core xMin]}]]
    judge "copy $copy east end" [expr {[$core xMax] - [lindex $lefts end] - $width >= round($channel_width * $dbu)}] \
        [um [expr {[$core xMax] - [lindex $lefts end] - $width}]]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Every macro carries a routing keep-out on met1 to met4.
foreach inst $macros {
    set box [$inst getBBox]
    set layers {}
    foreach obstruction [$block getObstructions] {
        set shape [$obstruction getBBox]
        if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
            [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax] &&
            [$shape getDX] > [$box getDX] * 0.95 && [$shape getDY] > [$box getDY] * 0.95} {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    set layers [lsort -unique $layers]
    judge "[$inst getName] keep-out met1 to met4" [expr {$layers eq {met1 met2 met3 met4}}] $layers
}

# Rows stop a halo short of every macro, and no cell is placed on one.
set halo [expr {round($macro_halo * $dbu)}]
proc overlaps {box keep margin} {
    expr {[$box xMin] < [$keep xMax] + $margin && [$keep xMin] - $margin < [$box xMax] &&
          [$box yMin] < [$keep yMax] + $margin && [$keep yMin] - $margin < [$box yMax]}
}

set covered_rows 0
foreach row [$block getRows] {
    foreach macro $macros {
        if {[overlaps [$row getBBox] [$macro getBBox] $halo]} {
            incr covered_rows
            break
        }
    }
}
judge "rows inside a macro halo" [expr {$covered_rows == 0}] $covered_rows

set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {$x > [$keep xMin] && $x < [$keep xMax] && $y > [$keep yMin] && $y < [$keep yMax]} {
            incr intruders
            break
        }
    }
}
judge "cells centred on a macro" [expr {$intruders == 0}] $intruders

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc pin_side {bterm} {
    set box [$bterm getBBox]
    if {[$box xMin] <= [$::die xMin]} { return west }
    if {[$box xMax] >= [$::die xMax]} { return east }
    if {[$box yMin] <= [$::die yMin]} { return south }
    if {[$box yMax] >= [$::die yMax]} { return north }
    return inside
}

set sides {
    ingress_*  west
    hdr_*      west
    egress_*   east
    result_*   east
    *_clk      south
    *_rst_n    south
    scan_*     south
    test_mode  south
}
set signal_layer_names {met1 met2 met3 met4}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted unlisted
    foreach {pattern where} $sides {
        if {[string match $pattern $name]} {
            set wanted $where
            break
        }
    }
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {[pin_side $bterm] ne $wanted || [$layer getName] ni $signal_layer_names} {
        lappend misplaced "$name ([pin_side $bterm] [$layer getName])"
    }
}
judge "signal pins off their side or layer" [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? [lrange $misplaced 0 4] : 0}]

set clock [[$block findBTerm core_clk] getBBox]
set offset [expr {abs([$clock xCenter] - [$die xCenter]) / double([$die dx])}]
judge "core_clk within the middle fifth of the south edge" [expr {$offset <= 0.1}] [format %.3f $offset]

# Supply pins are met5 straps at the west and east edges.
foreach net [list $power_net $ground_net] {
    set pins 0
    set misplaced 0
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            incr pins
            set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : "other"}]
            if {[[$box getTechLayer] getName] ne "met5" || $side eq "other"} {
                incr misplaced
            }
        }
    }
    judge "$net pins on met5 at the west and east edges" [expr {$pins > 0 && $misplaced == 0}] "$pins pins, $misplaced elsewhere"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
judge "signal layers end at met4" [string match *-met4 $signal_layers] $signal_layers
judge "clock layers end at met4" [string match *-met4 $clock_layers] $clock_layers

# Each path of a routed wire names its layer, and a via can only lead to a
# layer that a path then uses.
set path_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
    $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set decoder [odb::dbWireDecoder]
set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code in $path_codes && [[$decoder getLayer] getName] ni [concat li1 $signal_layer_names]} {
            incr high_wires
        }
    }
}
judge "signal wires above met4" [expr {$high_wires == 0}] $high_wires

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Nets are followed back through buffers, inverters and clock gates to the
# port that feeds them.
proc driving_input {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    foreach pin {SCD A CLK} {
        set input [[$driver getInst] findITerm $pin]
        if {$input ne "NULL"} {
            return $input
        }
    }
    return NULL
}

proc source_port {net} {
    set seen [dict create]
    while {$net ne "NULL" && ![llength [$net getBTerms]] && ![dict exists $seen $net]} {
        dict set seen $net 1
        set input [driving_input $net]
        if {$input eq "NULL"} {
            return none
        }
        set net [$input getNet]
    }
    expr {$net eq "NULL" || ![llength [$net getBTerms]] ? "none" : [[lindex [$net getBTerms] 0] getName]}
}

set plain 0
set loose 0
foreach inst $flops {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        incr plain
        continue
    }
    if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
        incr loose
    }
}
judge "registers without a scan twin" [expr {$plain == 0}] $plain
judge "scan flops whose SCE is not fed from scan_en" [expr {$loose == 0}] $loose

# Flops by clock domain give the planned chain lengths: two chains on
# word_clk and six on core_clk.
set domain_flops [dict create word_clk 0 core_clk 0]
foreach inst $flops {
    set clock [source_port [[$inst findITerm CLK] getNet]]
    if {[dict exists $domain_flops $clock]} {
        dict incr domain_flops $clock
    }
}
set word_length [expr {[dict get $domain_flops word_clk] / 2.0}]
set core_length [expr {[dict get $domain_flops core_clk] / 6.0}]
set clocked [expr {[dict get $domain_flops word_clk] + [dict get $domain_flops core_clk]}]
judge "flops on neither clock" [expr {$clocked == [llength $flops]}] [expr {[llength $flops] - $clocked}]
judge "planned chain lengths, word and core" [expr {$word_length > 0 && $core_length > 0}] \
    [format "%.0f and %.0f" $word_length $core_length]

# Chains run from scan_in to scan_out through SCD, and each stays in one
# clock domain: chains 0 and 1 on word_clk, the others on core_clk. The
# chains are stitched after detailed placement, so an earlier database has
# its scan outputs on tie cells and its chains are judged later.
set stitched 0
foreach bit {0 1 2 3 4 5 6 7} {
    set driver [[[$block findBTerm scan_out\[$bit\]] getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match *__buf_* [[[$driver getInst] getMaster] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver ne "NULL" && ![string match *conb* [[[$driver getInst] getMaster] getName]]} {
        incr stitched
    }
}
if {!$stitched} {
    puts "SKIP  chains 0 to 7: not stitched on this database, traced after stitching"
}
foreach bit [expr {$stitched ? {0 1 2 3 4 5 6 7} : {}}] {
    set wanted_clock [expr {$bit < 2 ? "word_clk" : "core_clk"}]
    set net [[$block findBTerm scan_out\[$bit\]] getNet]
    set length 0
    set foreign 0
    set seen [dict create]
    while {$net ne "NULL" && ![dict exists $seen $net]} {
        dict set seen $net 1
        set input [driving_input $net]
        if {$input eq "NULL"} break
        if {[[$input getMTerm] getName] eq "SCD"} {
            incr length
            set clock [[[$input getInst] findITerm CLK] getNet]
            if {[source_port $clock] ne $wanted_clock} {
                incr foreign
            }
        }
        set net [$input getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]]} break
    }
    set start [expr {$net ne "NULL" && [llength [$net getBTerms]] && $length ? [[lindex [$net getBTerms] 0] getName] : "none"}]
    judge "chain $bit from scan_in\[$bit\]" [expr {$length > 0 && $start eq "scan_in\[$bit\]"}] \
        "$length flops from $start"
    judge "chain $bit flops off $wanted_clock" [expr {$foreign == 0}] $foreign
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# Misses listed in signoff/pending stay open and are printed, but do not
# fail the check. Their keys are the item's words joined by underscores
# under floorplan/.
set pending {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(floorplan/\S+)} $line -> key]} {
            lappend pending $key
        }
    }
    close $handle
}

set failed 0
set open_items 0
foreach result $results {
    lassign $result item verdict figure
    set key floorplan/[string map {" " _} [regsub -all {[^a-z0-9 ]} [string tolower $item] ""]]
    if {$verdict eq "FAIL" && $key in $pending} {
        set verdict OPEN
        incr open_items
    }
    if {$verdict ne "pass" || [info exists ::env(CHECK_VERBOSE)]} {
        puts [format "%-4s  %-58s %s" $verdict $item $figure]
    }
    if {$verdict eq "FAIL"} {
        puts "      not in signoff/pending as $key"
        incr failed
    }
}
puts [format "check_floorplan: %d of %d items failed, %d open, utilization %.3f, aspect %.3f" \
    $failed [llength $results] $open_items $utilization $aspect]
if {$failed} {
    error "check_floorplan failed on $::env(CHECK_DB)"
}
