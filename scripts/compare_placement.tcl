# ============================================================================
# compare_placement.tcl  Instance locations of two databases compared
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set reference_db [odb::dbDatabase_create]
odb::read_db $reference_db $::env(CHECK_REFERENCE)
set reference [[$reference_db getChip] getBlock]
set dbu [$block getDefUnits]

# ----------------------------------------------------------------------------
# Instances in both
# ----------------------------------------------------------------------------
set compared 0
set moved 0
set turned 0
set largest 0
set only_here {}
set sum 0.0
foreach inst [$block getInsts] {
    set other [$reference findInst [$inst getName]]
    if {$other eq "NULL"} {
        lappend only_here [$inst getName]
        continue
    }
    incr compared
    lassign [$inst getLocation] x y
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
    if {$distance > 0} {
        incr moved
        set sum [expr {$sum + $distance}]
        set largest [expr {max($largest, $distance)}]
    }
    if {[$inst getOrient] ne [$other getOrient]} {
        incr turned
    }
}

set only_there 0
foreach other [$reference getInsts] {
    if {[$block findInst [$other getName]] eq "NULL"} {
        incr only_there
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
puts [format "%-28s %10d" "instances compared" $compared]
puts [format "%-28s %10d" "moved" $moved]
puts [format "%-28s %10d" "turned" $turned]
puts [format "%-28s %10.3f" "largest move um" [expr {$largest / double($dbu)}]]
puts [format "%-28s %10.3f" "mean move of moved um" \
    [expr {$moved ? $sum / $moved / $dbu : 0.0}]]
puts [format "%-28s %10d" "only in CHECK_DB" [llength $only_here]]
puts [format "%-28s %10d" "only in CHECK_REFERENCE" $only_there]
foreach name [lrange [lsort $only_here] 0 4] {
    puts "  only in CHECK_DB: $name"
}

if {$moved || $turned || [llength $only_here] || $only_there} {
    puts "PLACEMENT DIFFERS"
    exit 1
}
puts "PLACEMENT SAME"
