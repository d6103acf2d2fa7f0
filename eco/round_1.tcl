# ============================================================================
# round_1.tcl  Timing ECO round 1 on the frozen base database
# ============================================================================

set round 1
set eco_input build/flow/final.odb
set eco_parasitics build/eco/signoff_0/parasitics
source eco/round_start.tcl

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
# Buffers of the base are kept, since a removed cell counts against the
# budget like an added one. Pin swaps and gate clones are left out because
# they rewire cells that are not otherwise changed, and those nets would
# keep their old wires. Rebuffering is left out because it builds each
# buffer tree along the net's global route, and on the base route some of
# those trees miss pins, which stops repair (RSZ-0074).
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_buffer_removal -skip_pin_swap \
    -skip_gate_cloning -max_buffer_percent 1
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 1

report_worst_slack -max -digits 3 >> $report.timing.txt
report_tns -digits 3 >> $report.timing.txt
report_worst_slack -min -digits 3 >> $report.timing.txt
puts [exec cat $report.timing.txt]

set change_budget_percent 1.5
source eco/round_finish.tcl
