# ============================================================================
# round_start.tcl  Opening steps of every timing ECO round
# ============================================================================

source flow/settings.tcl
set_thread_count $::env(ECO_THREADS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
set fast_lib [file join [file dirname $slow_lib] sky130_fd_sc_hd__ff_n40C_1v95.lib]
define_corners ss_100C_1v60 ff_n40C_1v95
read_liberty -corner ss_100C_1v60 $slow_lib
read_liberty -corner ss_100C_1v60 $sram_lib
read_liberty -corner ff_n40C_1v95 $fast_lib
read_liberty -corner ff_n40C_1v95 $sram_lib

read_db $eco_input
set ::clock_tree_built 1
read_sdc constraints/eco/psf_flow.sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use [get_lib_cells $dont_use_cells]
set_placement_padding -masters $tie_cell -left 1 -right 1

set eco_dir build/eco
set report $eco_dir/reports/round_$round
file mkdir $eco_dir/reports

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# Untouched nets keep the sign-off extraction of the previous database, so
# repair starts from the slack that sign-off reported.
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    read_spef -corner $corner $eco_parasitics/$corner.spef
}

report_worst_slack -max -digits 3 > $report.timing.txt
report_tns -digits 3 >> $report.timing.txt
report_worst_slack -min -digits 3 >> $report.timing.txt

# ----------------------------------------------------------------------------
# Frozen cells and nets
# ----------------------------------------------------------------------------
# No flop, latch, clock gate or clock buffer master may be chosen, so those
# cells keep their size, and no clock net may be buffered. A dont-touch on
# the flops themselves would also stop hold repair from buffering their
# inputs (RSZ-3009).
remove_fillers
set block [ord::get_db_block]

set frozen_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isSequential] || [string match *__clk* [$master getName]]} {
            lappend frozen_masters [$master getName]
        }
    }
}
set_dont_use [get_lib_cells $frozen_masters]

set frozen_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
        lappend frozen_nets $net
    }
}

# ----------------------------------------------------------------------------
# Start of the round
# ----------------------------------------------------------------------------
# Master, location and orientation of every cell before repair, to find
# what the round changes
set start_cells [dict create]
set logic_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict set start_cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    if {![[$inst getMaster] isBlock] && ![string match $tap_master $master] &&
        ![regexp {__(fill|decap|diode)_} $master]} {
        incr logic_count
    }
}

# ----------------------------------------------------------------------------
# Incremental global route
# ----------------------------------------------------------------------------
# The incremental route is opened before repair. The router follows every
# netlist change through the database, and a change made before it is
# opened crashed it (signal 11 in addDirtyNet).
global_route -start_incremental
