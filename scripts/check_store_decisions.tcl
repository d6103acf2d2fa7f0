# ============================================================================
# check_store_decisions.tcl  No asynchronous reset behind a store decision
# ============================================================================

# A register that the reset pin clears asynchronously changes between clock
# edges. If it reaches a clock gate's enable or the data of a register without
# that reset, two such elements can take different decisions at an edge that
# the reset meets. Every path from such a register to the targets must pass a
# register without the reset first.

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(CHECK_DB)

set block       [ord::get_db_block]
set reset_port  $::env(CHECK_RESET)
set target_list $::env(CHECK_TARGETS)

# Reset and set pins of the kit's registers
set reset_pins {RESET_B SET_B}

# Data pins of a target: the gate's enable, or a register's functional data
set data_pins {GATE D}

# ----------------------------------------------------------------------------
# Combinational fan-in
# ----------------------------------------------------------------------------
# Walks back from the nets given and returns the registers and input ports
# reached, each as a pair of kind and object or name.
proc fan_in {nets} {
    set seen  [dict create]
    set found [dict create]
    set queue $nets
    while {[llength $queue]} {
        set net   [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                dict set found [list port [$bterm getName]] 1
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            dict set found [list register $inst] 1
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    return [dict keys $found]
}

# True when the reset port reaches the register's reset or set pin without
# passing another register.
proc cleared_by {inst port} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $::reset_pins && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    if {![llength $nets]} {
        return 0
    }
    return [expr {[list port $port] in [fan_in $nets]}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set targets {}
foreach pattern $target_list {
    set matched 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        if {![[$inst getMaster] isSequential]} continue
        if {[cleared_by $inst $reset_port]} {
            error "check_store_decisions: target [$inst getName] is itself cleared by $reset_port"
        }
        incr matched
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in $data_pins && [$iterm getNet] ne "NULL"} {
                lappend targets [$iterm getNet]
            }
        }
    }
    if {!$matched} {
        error "check_store_decisions: no register or clock gate matches $pattern"
    }
}

# ----------------------------------------------------------------------------
# Registers behind the targets
# ----------------------------------------------------------------------------
set registers 0
set failed {}
foreach item [fan_in $targets] {
    lassign $item kind inst
    if {$kind ne "register"} continue
    incr registers
    if {[cleared_by $inst $reset_port]} {
        lappend failed [$inst getName]
    }
}

puts [format "check_store_decisions: %s, %d target nets, %d registers behind them, %d cleared asynchronously" \
    $reset_port [llength [lsort -unique $targets]] $registers [llength $failed]]
foreach name [lsort $failed] {
    puts "FAIL  $name"
}
if {!$registers || [llength $failed]} {
    error "check_store_decisions failed on $::env(CHECK_DB)"
}
puts "check_store_decisions: PASS"
