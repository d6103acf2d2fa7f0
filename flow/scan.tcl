# ============================================================================
# scan.tcl  Scan flop replacement
# ============================================================================

source flow/libraries.tcl
read_db $build_dir/3_pdn.odb

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------
# Each flop becomes its own scan twin under the same name, with SCE on
# scan_en. Until the chains are stitched after placement, SCD holds the
# flop's own output, so that shift leaves it unchanged.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [[$inst getMaster] getName] -> flop]} {
        lappend flops [list $inst $flop]
    }
}

set swapped [dict create]
foreach entry $flops {
    lassign $entry inst flop
    set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$flop]
    if {$twin eq "NULL"} {
        error "no scan twin for sky130_fd_sc_hd__$flop"
    }

    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    if {![dict exists $nets Q]} {
        dict set nets Q [odb::dbNet_create $block ${name}_q]
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    [$scan findITerm SCD] connect [dict get $nets Q]
    dict incr swapped [$twin getName]
}
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $build_dir/reports/scan.txt w]
dict for {master count} $swapped {
    puts $report [format "%-28s %6d" $master $count]
}
puts $report [format "%-28s %6d" total [llength $flops]]
close $report
puts [exec cat $build_dir/reports/scan.txt]

write_db $build_dir/4_scan.odb
