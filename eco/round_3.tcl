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

# Hold repair can leave a few endpoints (RSZ-0064). Each one left on a cell
# pin with setup slack to spare gets a delay cell of its own.
set delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set delay_setup_cost 1.5
set mended 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port] || [get_property $pin slack_max] < $delay_setup_cost} continue
    insert_buffer -buffer_cell $delay_cell -net [get_property [get_nets -of_objects $pin] full_name] \
        -load_pins [list [get_property $pin full_name]]
    incr mended
}
puts "round 3: $mended hold endpoints mended with $delay_cell"

report_worst_slack -max -digits 3 >> $report.timing.txt
report_tns -digits 3 >> $report.timing.txt
report_worst_slack -min -digits 3 >> $report.timing.txt
puts [exec cat $report.timing.txt]

set change_budget_percent 0.5
source eco/round_finish.tcl
