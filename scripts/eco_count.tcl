# ============================================================================
# eco_count.tcl  Cells changed by the timing ECO rounds
# ============================================================================

set limit_percent 3.0
set base_file     $::env(ECO_BASE)
set round_files   $::env(ECO_ROUNDS)
if {![llength $round_files]} {
    error "eco_count: ECO_ROUNDS names no round database"
}

# Every cell of a database by name: master, location, orientation and kind
proc read_cells {file} {
    if {![file isfile $file]} {
        error "eco_count: no database at $file"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set block [[$db getChip] getBlock]
    set frozen_nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            dict set frozen_nets [$net getName] 1
        }
    }
    set cells [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            set kind macro
        } elseif {[regexp {__(tapvpwrvgnd|fill|decap)_} $name]} {
            continue
        } elseif {[string match *__diode_* $name]} {
            set kind diode
        } elseif {[$master isSequential]} {
            set kind flop
        } else {
            set kind logic
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL" && [dict exists $frozen_nets [$net getName]]} {
                    set kind clock
                }
            }
        }
        dict set cells [$inst getName] [list $name {*}[$inst getLocation] [$inst getOrient] $kind]
    }
    odb::dbDatabase_destroy $db
    return $cells
}

# Added, resized, moved and removed cells of one database against another.
# Flops, macros and clock cells of the earlier one count as frozen too.
proc compare_cells {before after} {
    set counts [dict create added 0 resized 0 moved 0 removed 0 frozen 0]
    dict for {name cell} $after {
        if {![dict exists $before $name]} {
            dict incr counts added
            continue
        }
        set old [dict get $before $name]
        if {[lindex $old 0] ne [lindex $cell 0]} {
            set change resized
        } elseif {[lrange $old 1 3] ne [lrange $cell 1 3]} {
            set change moved
        } else {
            continue
        }
        dict incr counts $change
        if {[lindex $old 4] ni {logic diode}} {
            dict incr counts frozen
        }
    }
    dict for {name cell} $before {
        if {![dict exists $after $name]} {
            dict incr counts removed
            if {[lindex $cell 4] ni {logic diode}} {
                dict incr counts frozen
            }
        }
    }
    return $counts
}

# ----------------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------------
set base [read_cells $base_file]
set logic_count 0
dict for {name cell} $base {
    if {[lindex $cell 4] in {logic flop clock}} {
        incr logic_count
    }
}
if {!$logic_count} {
    error "eco_count: $base_file holds no logic cells"
}

# ----------------------------------------------------------------------------
# Rounds and total
# ----------------------------------------------------------------------------
set rows {}
set previous $base
set round 1
foreach file $round_files {
    set cells [read_cells $file]
    lappend rows "round $round" [compare_cells $previous $cells]
    set previous $cells
    incr round
}
lappend rows "total" [compare_cells $base $previous]

set total [lindex $rows end]
set changed [expr {[dict get $total added] + [dict get $total resized] + [dict get $total moved] + [dict get $total removed]}]
set percent [expr {100.0 * $changed / $logic_count}]

puts [format "Base %s, %d logic cells without taps, fill, decap, diodes or macros" $base_file $logic_count]
puts [format "%-10s %8s %8s %8s %8s %8s %8s %8s" "" added resized moved removed changed percent frozen]
foreach {label counts} $rows {
    set sum [expr {[dict get $counts added] + [dict get $counts resized] + [dict get $counts moved] + [dict get $counts removed]}]
    puts [format "%-10s %8d %8d %8d %8d %8d %8.2f %8d" $label \
        [dict get $counts added] [dict get $counts resized] [dict get $counts moved] \
        [dict get $counts removed] $sum [expr {100.0 * $sum / $logic_count}] [dict get $counts frozen]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set failed 0
if {$percent > $limit_percent} {
    puts [format "eco_count: FAIL, %d cells (%.2f%%) changed in all, over %.1f%%" $changed $percent $limit_percent]
    set failed 1
}
if {[dict get $total frozen]} {
    puts [format "eco_count: FAIL, %d flops, macros or clock cells changed" [dict get $total frozen]]
    set failed 1
}
if {$failed} {
    exit 1
}
puts [format "eco_count: PASS, %d cells (%.2f%%) changed in all, within %.1f%%" $changed $percent $limit_percent]
