# ============================================================================
# round_start.tcl  Opening steps of every timing ECO round
# ============================================================================

source flow/settings.tcl
set_thread_count $::env(ECO_THREADS)

source flow/corners.tcl
source flow/reroute.tcl
source flow/route_retry.tcl
open_routed $eco_input constraints/eco/psf_flow.sdc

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
set start_cells [cell_snapshot $block]
set logic_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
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
