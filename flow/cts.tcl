# ============================================================================
# cts.tcl  Clock trees and timing repair at both corners
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
source flow/corners.tcl
read_corner_views

read_db $build_dir/7_stitch.odb
read_sdc $flow_sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $dont_use_cells]
set_placement_padding -masters $npc_padded_cells -left 1 -right 1

# ----------------------------------------------------------------------------
# Floorplan by query
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

proc microns {value} {
    global dbu
    expr {round($value * $dbu)}
}

set macros [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set inst
}]
set spans {}
set south_top [$core yMin]
set north_bottom [$core yMax]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $macros {
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
    if {[$box yMax] < $core_middle} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
set spans [lsort -unique -integer -index 0 $spans]
set west_edge [lindex $spans 0 0]
set east_edge [lindex $spans end 1]
set spine_y [expr {($south_top + $north_bottom) / 2}]

# Branches at the west end, at the mouth of every column channel and at the
# east end, named from the west
set branches [list west [expr {$west_edge - [microns $branch_inset]}]]
for {set k 1} {$k < [llength $spans]} {incr k} {
    lappend branches channel_$k [expr {([lindex $spans [expr {$k - 1}] 1] + [lindex $spans $k 0]) / 2}]
}
lappend branches east [expr {$east_edge + [microns $branch_inset]}]

proc nearest_branch {x} {
    global branches
    set best ""
    dict for {name branch_x} $branches {
        if {$best eq "" || abs($x - $branch_x) < abs($x - [dict get $branches $best])} {
            set best $name
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would put the SRAM clock pins on a tree of their own and
# clock them about a nanosecond after the flops that capture their read
# data half a cycle later. They are taken off the clock before the tree is
# built and hung on their capture flops' branch afterwards.
set macro_clocks {}
foreach inst $macros {
    foreach port {0 1} {
        lappend macro_clocks [list $inst $port]
        [$inst findITerm clk$port] disconnect
    }
}

# ----------------------------------------------------------------------------
# Sinks by tap
# ----------------------------------------------------------------------------
# Every sink joins the branch nearest to it along the spine, and within the
# branch its area: the end, the spine, or the channel north or south of it.
# Every clock gate is a tap of its own.
set root_pin [$block findBTerm core_clk]
set root_net [$root_pin getNet]
set groups [dict create]
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    if {[$inst findITerm GCLK] ne "NULL"} {
        set area gates
    } elseif {$x < $west_edge || $x > $east_edge} {
        set area end
    } elseif {$y > $south_top && $y < $north_bottom} {
        set area spine
    } elseif {$y >= $north_bottom} {
        set area north
    } else {
        set area south
    }
    dict lappend groups "[nearest_branch $x] $area" $iterm
}

# A large area is cut along its longer side into taps of equal size.
set taps {}
dict for {key iterms} $groups {
    lassign $key branch area
    set points [lmap iterm $iterms {list $iterm {*}[[$iterm getInst] getLocation]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set points [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
    set parts [expr {$area eq "gates" ? [llength $points] : ($tap_sinks - 1 + [llength $points]) / $tap_sinks}]
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * [llength $points] / $parts}]
        set last [expr {($part + 1) * [llength $points] / $parts - 1}]
        lappend taps [list $branch ${branch}_${area}_$part [lrange $points $first $last]]
    }
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
proc trunk_buffer {name master x y input} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $output
}

# Root beside the pin, then up the pin's channel to the spine
set pin_box [$root_pin getBBox]
set hub_branch [nearest_branch [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set hub_x [dict get $branches $hub_branch]
set bottom [expr {[$core yMin] + [microns $root_inset]}]
set net [trunk_buffer clock_root $trunk_buffer $hub_x $bottom $root_net]
set risers [expr {int(ceil(($spine_y - $bottom) / double([microns $trunk_spacing]))) - 1}]
for {set k 1} {$k <= $risers} {incr k} {
    set y [expr {$bottom + $k * ($spine_y - $bottom) / ($risers + 1)}]
    set net [trunk_buffer clock_riser_$k $trunk_buffer $hub_x $y $net]
}

# One spine driver for each branch where the riser meets the spine, each
# with its own wire to its branch buffer. A driver for each direction
# carried 808 fF and left a 1.2 ns slew at ss on the east spine (run R019).
set spine_nets [dict create]
set branch_nets [dict create]
dict for {name x} $branches {
    set spine_net [trunk_buffer clock_spine_$name $trunk_buffer $hub_x $spine_y $net]
    dict set spine_nets $name $spine_net
    dict set branch_nets $name [trunk_buffer clock_branch_$name $trunk_buffer $x $spine_y $spine_net]
}

# Taps at the middle of their sinks. Each clock gate has a tap of its own
# on the spine driver, one stage up, because the gate and the tree behind it
# take about a stage more than a plain tap.
proc tap_middle {tap} {
    lassign $tap branch name points
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
         [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
}

# A branch with many small clock gates feeds their taps from a hub buffer
# of its own among them, and a large gate stays on the spine driver. The 64
# gates of the merge unit's slices, each tapped on the spine driver's long
# wire to the east end, made that driver the tree's slowest (1.68 ns
# against 0.97 to 1.32 ns at the other branches, run R035). Trigger pattern
# 4's gate (192 flops, two stages of tree behind it) on that driver was
# then the latest tap, and every other tap was delayed to match it.
proc gate_loads {tap} {
    set gate [[lindex $tap 2 0 0] getInst]
    expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}
}

set small_gates [dict create]
foreach tap $taps {
    if {[string match *_gates_* [lindex $tap 1]] && [gate_loads $tap] <= $gate_hub_loads} {
        dict set small_gates [lindex $tap 1] 1
    }
}
set gate_feeds [dict create]
dict for {branch spine_net} $spine_nets {
    set gate_taps [lsearch -all -inline -index 0 [lmap tap $taps {
        expr {[dict exists $small_gates [lindex $tap 1]] ? $tap : [continue]}
    }] $branch]
    if {[llength $gate_taps] <= $gate_hub_taps} continue
    set middles [lmap tap $gate_taps {tap_middle $tap}]
    set x [expr {[tcl::mathop::+ {*}[lmap middle $middles {lindex $middle 0}]] / [llength $middles]}]
    set y [expr {[tcl::mathop::+ {*}[lmap middle $middles {lindex $middle 1}]] / [llength $middles]}]
    dict set gate_feeds $branch [trunk_buffer clock_gate_hub_$branch $trunk_buffer $x $y $spine_net]
    puts [format "gate hub %-10s %3d gate taps at %8.1f %8.1f" $branch [llength $gate_taps] \
        [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

set tap_nets {}
set tap_flops [dict create]
foreach tap $taps {
    lassign $tap branch name points
    lassign [tap_middle $tap] x y
    set gated [string match *_gates_* $name]
    if {[dict exists $small_gates $name] && [dict exists $gate_feeds $branch]} {
        set feed [dict get $gate_feeds $branch]
    } else {
        set feed [dict get [expr {$gated ? $spine_nets : $branch_nets}] $branch]
    }
    set net [trunk_buffer clock_tap_$name $tap_buffer $x $y $feed]
    if {!$gated} {
        lappend tap_nets [$net getName]
    }
    set flops {}
    foreach point $points {
        set iterm [lindex $point 0]
        set inst [$iterm getInst]
        $iterm disconnect
        $iterm connect $net
        set gate_output [$inst findITerm GCLK]
        if {$gate_output eq "NULL"} {
            lappend flops [$inst getName]/[[$iterm getMTerm] getName]
            continue
        }
        foreach load [[$gate_output getNet] getITerms] {
            if {[$load getInst] ne $inst} {
                lappend flops [[$load getInst] getName]/[[$load getMTerm] getName]
            }
        }
    }
    dict set tap_flops clock_tap_$name $flops
    puts [format "tap %-28s %5d sinks %5d flops at %8.1f %8.1f" $name [llength $points] [llength $flops] \
        [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Only the listed nets get a tree, so the list holds every tap, every gated
# clock and the port nets of the other clocks. The tree's nets take no wider
# rule. In the crowded channels the global router otherwise spends round
# after round taking the rules off again.
set tree_nets $tap_nets
foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
        lappend tree_nets [[$gated getNet] getName]
    }
}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        if {$net ne $root_net} {
            lappend tree_nets [$net getName]
        }
    }
}
clock_tree_synthesis -clk_nets [join $tree_nets] -sink_clustering_enable -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------
# The tree builder balances each tap on its own. Every tap is brought to the
# latest one by delay cells ahead of its buffer, judged by the middle of
# its flops' late arrivals at the slow corner. Each round adds at most one
# cell to a tap, the longest that overshoots by no more than the tolerance.
proc arrival {pin side} {
    expr {[get_property [get_pins $pin] arrival_${side}_rise]}
}

proc spread {pins side} {
    set times [lmap pin $pins {arrival $pin $side}]
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

proc middle {pins} {
    expr {[tcl::mathop::+ {*}[spread $pins max]] / 2}
}

proc delay_cell {name limit input_iterm} {
    global block balance_cells
    set master ""
    dict for {cell delay} $balance_cells {
        if {$delay <= $limit} {
            set master $cell
            break
        }
    }
    if {$master eq ""} {
        return 0
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    set feed [$input_iterm getNet]
    $input_iterm disconnect
    [$inst findITerm A] connect $feed
    [$inst findITerm X] connect $net
    $input_iterm connect $net
    $inst setLocation {*}[[$input_iterm getInst] getLocation]
    $inst setPlacementStatus PLACED
    return 1
}

set padded 0
set latest [tcl::mathfunc::max {*}[lmap flops [dict values $tap_flops] {middle $flops}]]
for {set round 1} {$round <= $balance_rounds} {incr round} {
    set middles [dict map {tap flops} $tap_flops {middle $flops}]
    set added 0
    dict for {tap time} $middles {
        set input [[$block findInst $tap] findITerm A]
        if {$latest - $time > $balance_tolerance} {
            incr added [delay_cell ${tap}_delay_$round [expr {$latest - $time + $balance_tolerance}] $input]
        }
    }
    set times [dict values $middles]
    if {$round == 1} {
        foreach {tap time} [lrange [lsort -stride 2 -index 1 -real -decreasing $middles] 0 9] {
            puts [format "latest tap %-36s %.3f ns" $tap $time]
        }
    }
    puts [format "balance round %d: tap middles %.3f to %.3f ns against %.3f ns, %d delay cells added" $round \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $latest $added]
    if {!$added} break
    incr padded $added
    estimate_parasitics -placement
}
dict for {tap flops} $tap_flops {
    puts [format "%-40s %5d flops %s ns" $tap [llength $flops] [spread $flops max]]
}

# ----------------------------------------------------------------------------
# SRAM clock pins on the tree
# ----------------------------------------------------------------------------
# Read data reach their capture flops directly or through repair buffers.
proc capture_flops {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "D"} {
            lappend flops $inst
        } elseif {$pin eq "A" && [$inst findITerm X] ne "NULL"} {
            lappend flops {*}[capture_flops [[$inst findITerm X] getNet]]
        }
    }
    return $flops
}

# Each pin gets a buffer of its own, fed from the input of the leaf buffer
# that clocks most of its capture flops, so that the pin and its flops are
# one stage from the same net. The buffer stands beside the driver of its
# feed and drives the long wire to the pin itself, since that wire on a
# tree net slowed every flop below it. A pin that is still late moves its
# feed one stage up, and one that is early gets delay cells.
set captures [dict create]
set macro_buffers [dict create]
foreach entry $macro_clocks {
    lassign $entry inst port
    set counts [dict create]
    set key "[$inst getName] $port"
    foreach iterm [$inst getITerms] {
        if {![string match dout$port* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach flop [capture_flops [$iterm getNet]] {
            dict lappend captures $key [$flop getName]
            dict incr counts [[$flop findITerm CLK] getNet]
        }
    }
    if {![dict size $counts]} {
        error "no capture flops found for [$inst getName] port $port"
    }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    set feed [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
    set name [string map {. _} [$inst getName]]_clk$port
    set net [trunk_buffer $name $macro_clock_buffer {*}[[[$feed getFirstOutput] getInst] getLocation] $feed]
    [$inst findITerm clk$port] connect $net
    dict set macro_buffers $key [$block findInst $name]
}
estimate_parasitics -placement

proc macro_window {key} {
    global captures macro_early_limit macro_late_limit
    lassign $key macro port
    lassign [spread [lmap flop [dict get $captures $key] {string cat $flop /CLK}] max] earliest latest
    set time [arrival $macro/clk$port max]
    list [expr {$time - ($latest + $macro_late_limit)}] [expr {$earliest - $macro_early_limit - $time}]
}

for {set round 1} {$round <= $balance_rounds} {incr round} {
    set moved 0
    dict for {key buffer} $macro_buffers {
        set input [$buffer findITerm A]
        set driver [[$input getNet] getFirstOutput]
        if {[lindex [macro_window $key] 0] > 0 && $driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
            set feed [[[$driver getInst] findITerm A] getNet]
            $input disconnect
            $input connect $feed
            $buffer setLocation {*}[[[$feed getFirstOutput] getInst] getLocation]
            incr moved
        }
    }
    puts "macro round $round: $moved clock pins moved one stage up"
    if {!$moved} break
    estimate_parasitics -placement
}

# A delay cell that overshoots is swapped for the next shorter one, and the
# shortest is taken out again.
proc shorten_delay_cell {inst} {
    global block balance_cells
    set cells [dict keys $balance_cells]
    set next [lindex $cells [expr {[lsearch $cells [[$inst getMaster] getName]] + 1}]]
    if {$next ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $next]
        return
    }
    set feed [[$inst findITerm A] getNet]
    set net [[$inst findITerm X] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach iterm $loads {
        $iterm connect $feed
    }
}

for {set round 1} {$round <= $balance_rounds} {incr round} {
    set changed 0
    dict for {key buffer} $macro_buffers {
        lassign [macro_window $key] late early
        set driver [[[$buffer findITerm A] getNet] getFirstOutput]
        if {$late > 0 && $driver ne "NULL" && [string match [$buffer getName]_delay_* [[$driver getInst] getName]]} {
            shorten_delay_cell [$driver getInst]
            incr changed
        } elseif {$early > 0} {
            incr changed [delay_cell [$buffer getName]_delay_$round [expr {-$late}] [$buffer findITerm A]]
        }
    }
    puts "macro round $round: $changed delay cells added or shortened"
    if {!$changed} break
    estimate_parasitics -placement
}
dict for {key buffer} $macro_buffers {
    lassign $key macro port
    puts [format "%s/clk%s at %.3f ns, capture flops %s ns" $macro $port [arrival $macro/clk$port max] \
        [spread [lmap flop [dict get $captures $key] {string cat $flop /CLK}] max]]
}

detailed_placement
estimate_parasitics -placement

set report $build_dir/reports/8_cts
set channel [open $report.tree.txt w]
puts $channel "Clock tree before timing repair"
close $channel
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    report_clock_latency -scenes $corner -digits 3 >> $report.tree.txt
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which the SDC
# can only measure once the tree exists.
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup keeps 0.55 ns in hand for the later step to 75 MHz, which takes
# 0.538 ns from every full-cycle path. A second pass wins back what the
# hold buffers and their legalization cost.
set hold_margin 0.1
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Arrivals are the late one at the slow corner and the early one at the
# fast corner, as setup and hold see them. Port registers are compared with
# the mean over every flop of their clock taken the same way.
estimate_parasitics -placement

proc mean {pins side} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [arrival $pin $side]}]
    }
    expr {$total / [llength $pins]}
}

set channel [open $report.txt w]
puts $channel "Clock arrival at the port registers and the mean of all flops, ns"
puts $channel [format "%-9s %-16s %6s %8s %8s %8s %8s %8s %8s" \
    clock ports count "ss mean" "ss min" "ss max" "ff mean" "ff min" "ff max"]
foreach clock {word_clk core_clk} ports {{ingress_* hdr_*} {egress_* result_*}} {
    set flops {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[string match sky130_fd_sc_hd__sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend flops [get_full_name $pin]
        }
    }
    set registers {}
    foreach pattern $ports {
        if {[string match egress* $pattern] || [string match result* $pattern]} {
            set pins [get_fanin -to [get_ports $pattern] -startpoints_only -flat]
        } else {
            set pins [get_fanout -from [get_ports $pattern] -endpoints_only -flat]
        }
        foreach pin $pins {
            set cell [get_cells -quiet -of_objects $pin]
            if {[llength $cell]} {
                lappend registers "[get_full_name $cell]/CLK"
            }
        }
    }
    set registers [lsort -unique $registers]
    puts $channel [format "%-9s %-16s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $clock $ports [llength $registers] \
        [mean $flops max] {*}[spread $registers max] [mean $flops min] {*}[spread $registers min]]
}

puts $channel ""
puts $channel "SRAM clock pins against their capture flops at the slow corner, ns"
puts $channel [format "%-36s %-5s %8s %8s %8s %6s" macro port clock "flop min" "flop max" flops]
dict for {key flops} $captures {
    lassign $key macro port
    puts $channel [format "%-36s %-5s %8.3f %8.3f %8.3f %6d" $macro clk$port [arrival $macro/clk$port max] \
        {*}[spread [lmap flop $flops {string cat $flop /CLK}] max] [llength $flops]]
}
close $channel
puts [exec cat $report.txt]

foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    report_clock_latency -scenes $corner -digits 3 >> $report.tree.txt
}
report_clock_skew -setup -digits 3 >> $report.tree.txt
report_clock_skew -hold -digits 3 >> $report.tree.txt

report_worst_slack -max -digits 3 > $report.timing.txt
report_tns -digits 3 >> $report.timing.txt
report_worst_slack -min -digits 3 >> $report.timing.txt
puts [exec cat $report.timing.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report.timing.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report.timing.txt

write_db $build_dir/8_cts.odb
