# ============================================================================
# round_2.tcl  Timing ECO round 2 on the round 1 database
# ============================================================================

set round 2
set eco_input build/eco/round_1.odb
set eco_parasitics build/eco/signoff_1/parasitics
source eco/round_start.tcl

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
# The same repair as round 1, on the extraction of the round 1 route, for
# paths that its new wiring slowed.
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_buffer_removal -skip_pin_swap \
    -skip_gate_cloning -max_buffer_percent 1
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 1

report_worst_slack -max -digits 3 >> $report.timing.txt
report_tns -digits 3 >> $report.timing.txt
report_worst_slack -min -digits 3 >> $report.timing.txt
puts [exec cat $report.timing.txt]

set change_budget_percent 1.0
source eco/round_finish.tcl
