# ============================================================================
# check_flow.tcl  Constraint, macro and supply checks on a placed block
# ============================================================================

source flow/libraries.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

# ----------------------------------------------------------------------------
# Strict constraints
# ----------------------------------------------------------------------------
# OpenSTA only warns when a pattern matches nothing, so each query is
# wrapped to fail instead while the SDC is read, one pattern at a time.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query strict_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [strict_QUERY {*}$args]
        set flags [lrange $args 0 end-1]
        if {[llength $args] && "-of_objects" ni $args && [lindex $flags end] ni {-filter -hsc}} {
            foreach pattern [lindex $args end] {
                if {![llength [strict_QUERY {*}$flags $pattern]]} {
                    error "QUERY $pattern matches nothing"
                }
            }
        }
        return $found
    }]
}

if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    lappend failures "$::env(CHECK_SDC): $message"
}

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename strict_$query $query
}

# ----------------------------------------------------------------------------
# Clocks, loops and endpoints
# ----------------------------------------------------------------------------
if {![check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks]} {
    lappend failures "check_setup reports unclocked registers, loops or generated clock faults"
}

# An endpoint left untimed in one mode may be timed in another, so the list
# is kept for check_endpoints.tcl to judge across the modes.
set mode [file rootname [file tail $::env(CHECK_SDC)]]
check_setup -verbose -unconstrained_endpoints > $build_dir/reports/unconstrained_$mode.txt

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "$name lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getId] < [$inst getId]} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
            [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? $power_net : $ground_net}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
            }
        }
    }
}
if {$unconnected > 10} {
    lappend failures "[expr {$unconnected - 10}] more supply pins are not on their supply net"
}

foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "check_power_grid on $net: $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    error "check_flow: [llength $failures] failures on $::env(CHECK_DB) with $::env(CHECK_SDC)"
}
puts "check_flow: $::env(CHECK_SDC), [llength $macros] macros and the supply pins are clean"
