# ============================================================================
# round_3.tcl  Timing ECO round 3 with hold leftovers
# ============================================================================

set round 3
set eco_input build/eco/round_2.odb
set eco_parasitics build/eco/signoff_2/parasitics
source eco/round_start.tcl

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# The moves of rounds 1 and 2, for the same reasons
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_buffer_removal -skip_pin_swap \
    -skip_gate_cloning -max_buffer_percent 1

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 1

# Hold repair can leave a few endpoints (RSZ-0064). Each register input left
# with setup slack to spare gets a delay cell of its own. The endpoints are
# read from the pins because the path objects of find_timing_paths crashed
# the session (signal 11 in Path::minMax). insert_buffer is given the load
# pin and names of its own, since the form with -net crashed as well.
set delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set delay_setup_cost 1.5
set mended 0
foreach pin [all_registers -data_pins] {
    if {[get_property $pin slack_min] >= 0 || [get_property $pin slack_max] < $delay_setup_cost} continue
    insert_buffer -buffer_cell $delay_cell -load_pins [list [get_full_name $pin]] \
        -buffer_name eco_hold_delay_$mended -net_name eco_hold_delay_net_$mended
    incr mended
}
puts "round 3: $mended hold endpoints mended with $delay_cell"

report_worst_slack -max -digits 3 >> $report.timing.txt
report_tns -digits 3 >> $report.timing.txt
report_worst_slack -min -digits 3 >> $report.timing.txt
puts [exec cat $report.timing.txt]

set change_budget_percent 0.5
source eco/round_finish.tcl
