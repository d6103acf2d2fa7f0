# ============================================================================
# check_sram_drivers.tcl  No asynchronous reset behind any SRAM input
# ============================================================================

# Every register whose output reaches an SRAM input pin must have no
# asynchronous reset, so that a reset arriving between clock edges can never
# change a macro's address, data or write enable between edges.

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(CHECK_DB)

set block [ord::get_db_block]

# Nets into the SRAM inputs, clocks aside, or into the output ports that
# CHECK_PORTS names
set queue {}
if {[info exists ::env(CHECK_PORTS)]} {
    foreach bterm [$block getBTerms] {
        if {[string match $::env(CHECK_PORTS) [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            lappend queue [$bterm getNet]
        }
    }
} else {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [string match clk* [[$iterm getMTerm] getName]]} continue
            if {[$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
}
if {![llength $queue]} {
    error "check_sram_drivers: no pin to check"
}

# Fan-in cone back to registers
set seen [dict create]
set registers [dict create]
while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
        dict set registers [$inst getName] [[$inst getMaster] getName]
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
}

set failed {}
dict for {name master} $registers {
    if {[regexp {__s?df[rs]|__dfbb} $master]} {
        lappend failed "$name ($master)"
    }
}

puts [format "check_sram_drivers: %d nets in the fan-in, %d registers, %d with an asynchronous reset" \
    [dict size $seen] [dict size $registers] [llength $failed]]
foreach item [lrange $failed 0 9] {
    puts "FAIL  $item"
}
if {![dict size $registers] || [llength $failed]} {
    error "check_sram_drivers failed on $::env(CHECK_DB)"
}
