# ============================================================================
# clock_report.tcl  Clock insertion delay and skew after the tree
# ============================================================================

source flow/settings.tcl
set_thread_count 4

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $::env(CHECK_DB)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

source $platform_dir/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set report_file $build_dir/reports/clock_report.txt
set failures {}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Every figure is the late rising arrival at ss_100C_1v60, with the SDC's
# derates, so it is the latency that setup sees.
proc arrival {pin} {
    if {![llength [get_property $pin clocks]]} {
        return {}
    }
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
        return {}
    }
    return $time
}

# Least, greatest, spread and mean arrival, or nothing if a pin has none
proc spread {pins} {
    set times {}
    foreach pin $pins {
        set time [arrival $pin]
        if {$time eq ""} {
            return {}
        }
        lappend times $time
    }
    if {![llength $times]} {
        return {}
    }
    set minimum [tcl::mathfunc::min {*}$times]
    set maximum [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    list $minimum $maximum [expr {$maximum - $minimum}] $mean
}

# Antenna diodes on a net end its fanout too, and have no clock pin.
proc clock_pins {cells} {
    set pins {}
    foreach cell $cells {
        if {[string match sky130_fd_sc_hd__diode_* [get_property $cell ref_name]]} continue
        lappend pins [get_pins [get_full_name $cell]/CLK]
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------
# A built tree drives every flop from one of its clock buffers. Before the
# tree, flops hang on the clock port's net or directly on a clock gate.
set flop_pins [dict create]
set untreed 0
foreach clock {core_clk word_clk} {
    if {![llength [get_clocks -quiet $clock]]} {
        error "clock_report: the SDC defines no clock $clock"
    }
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match sky130_fd_sc_hd__*df* $master]} continue
        lappend pins $pin
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__clk* [[[$driver getInst] getMaster] getName]]} {
            incr untreed
        }
    }
    if {![llength $pins]} {
        error "clock_report: no flop is clocked by $clock"
    }
    dict set flop_pins $clock $pins
}
if {$untreed} {
    error "clock_report: $untreed flops take their clock from no clock tree buffer, so the database has no clock tree"
}

set channel [open $report_file w]
puts $channel "Clock arrivals at ss_100C_1v60, late rising edge with derates, placement parasitics, ns"
puts $channel "Database [file normalize $::env(CHECK_DB)], constraints $::env(CHECK_SDC)"
puts $channel [format "Targets: core_clk insertion %.2f ns, skew %.2f ns, macro pin %.2f ns early to %.2f ns late" \
    $insertion_target $skew_target $macro_early_limit $macro_late_limit]
puts $channel ""
puts $channel [format "%-10s %6s %9s %9s %9s %9s" clock flops "min" "max" skew mean]

set clock_figures [dict create]
foreach clock {core_clk word_clk} {
    set figures [spread [dict get $flop_pins $clock]]
    if {![llength $figures]} {
        lappend failures "no insertion delay for $clock"
        continue
    }
    dict set clock_figures $clock $figures
    puts $channel [format "%-10s %6d %9.3f %9.3f %9.3f %9.3f" $clock [llength [dict get $flop_pins $clock]] {*}$figures]
}

# Core clock targets
if {[dict exists $clock_figures core_clk]} {
    lassign [dict get $clock_figures core_clk] minimum maximum skew
    if {$maximum > $insertion_target} {
        lappend failures [format "core_clk insertion %.3f ns over the target of %.3f ns" $maximum $insertion_target]
    }
    if {$skew > $skew_target} {
        lappend failures [format "core_clk skew %.3f ns over the target of %.3f ns" $skew $skew_target]
    }
}

# ----------------------------------------------------------------------------
# SRAM clock pins against their capture flops
# ----------------------------------------------------------------------------
# The read data of port N leave on doutN after the falling edge and are
# captured half a cycle later. Skew is the capture flops' arrival less the
# macro pin's, so a negative figure takes time from the read. The window
# holds the pin between its earliest capture flop less the early limit and
# its latest capture flop plus the late limit.
puts $channel ""
puts $channel [format "%-38s %-5s %6s %9s %9s %9s %9s  %s" macro pin flops "pin" "flop min" "flop max" skew window]

set macros 0
set worst_macro_skew 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    incr macros
    set macro [$inst getName]
    foreach port {0 1} {
        set clock_pin [get_pins -quiet $macro/clk$port]
        set captures [get_cells -quiet -of_objects [get_fanout -from [get_pins -quiet $macro/dout$port*] -endpoints_only -flat]]
        if {![llength $clock_pin] || ![llength $captures]} {
            lappend failures "$macro/clk$port has no clock pin or no capture flops"
            continue
        }
        set pin_time [arrival $clock_pin]
        set figures [spread [clock_pins $captures]]
        if {$pin_time eq "" || ![llength $figures]} {
            lappend failures "no arrival for $macro/clk$port or its capture flops"
            continue
        }
        lassign $figures minimum maximum
        set skew [expr {abs($minimum - $pin_time) > abs($maximum - $pin_time) ? $minimum - $pin_time : $maximum - $pin_time}]
        if {abs($skew) > abs($worst_macro_skew)} {
            set worst_macro_skew $skew
        }
        set inside [expr {$pin_time >= $minimum - $macro_early_limit && $pin_time <= $maximum + $macro_late_limit}]
        if {!$inside} {
            lappend failures [format "%s/clk%d at %.3f ns outside its window of %.3f to %.3f ns" $macro $port \
                $pin_time [expr {$minimum - $macro_early_limit}] [expr {$maximum + $macro_late_limit}]]
        }
        puts $channel [format "%-38s %-5s %6d %9.3f %9.3f %9.3f %9.3f  %s" $macro clk$port [llength $captures] \
            $pin_time $minimum $maximum $skew [expr {$inside ? "in" : "out"}]]
    }
}
if {$macros != 10} {
    lappend failures "$macros SRAM macros found, not 10"
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Offset is the port registers' mean arrival less the mean over every flop
# of their clock.
puts $channel ""
puts $channel [format "%-10s %-10s %6s %9s %9s %9s %9s" ports clock flops "min" "max" skew offset]

set worst_port_skew 0.0
foreach {interface clock direction} {
    ingress_* word_clk input
    hdr_*     word_clk input
    egress_*  core_clk output
    result_*  core_clk output
} {
    if {$direction eq "input"} {
        set cells [get_cells -quiet -of_objects [get_fanout -from [get_ports $interface] -endpoints_only -flat]]
    } else {
        set cells [get_cells -quiet -of_objects [get_fanin -to [get_ports $interface] -startpoints_only -flat]]
    }
    set figures [spread [clock_pins $cells]]
    if {![llength $cells] || ![llength $figures] || ![dict exists $clock_figures $clock]} {
        lappend failures "no port register arrivals for $interface"
        continue
    }
    lassign $figures minimum maximum skew mean
    set offset [expr {$mean - [lindex [dict get $clock_figures $clock] 3]}]
    set worst_port_skew [expr {max($worst_port_skew, $skew)}]
    puts $channel [format "%-10s %-10s %6d %9.3f %9.3f %9.3f %9.3f" $interface $clock [llength $cells] \
        $minimum $maximum $skew $offset]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts $channel ""
foreach failure $failures {
    puts $channel "FAIL $failure"
}
close $channel
puts [exec cat $report_file]

if {[llength $failures]} {
    puts "clock_report: FAIL, [llength $failures] missing or off target (see $report_file)"
    exit 1
}
set summary {}
dict for {clock figures} $clock_figures {
    lassign $figures minimum maximum skew
    lappend summary [format "%s %.3f to %.3f ns, skew %.3f ns" $clock $minimum $maximum $skew]
}
puts [format "clock_report: %s; SRAM worst skew %.3f ns; port register worst skew %.3f ns" \
    [join $summary "; "] $worst_macro_skew $worst_port_skew]
