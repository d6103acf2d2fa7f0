# ============================================================================
# global_place.tcl  Timing-driven global placement and design repair
# ============================================================================

source flow/libraries.tcl
source flow/report.tcl
read_db $build_dir/4_scan.odb
read_sdc $flow_sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $dont_use_cells]

# Tie cells beside some cells break npc.2.
set_placement_padding -masters $tie_cell -left 1 -right 1

# ----------------------------------------------------------------------------
# Port buffers and fanout trees
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell [lindex $port_buffer 0]

# Nets such as scan_en reach thousands of pins. Buffered before placement,
# they no longer stall the timing-driven placer's Steiner trees.
repair_design -pre_placement

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# One timing-driven pass at 60% overflow, since each pass rebuffers every
# driver and takes about five minutes here. The placer's default step limit
# of 1.05 diverged at about 20% overflow on this floorplan, with cells left
# on the SRAMs, and a limit of 1.0 converges.
global_placement -timing_driven -timing_driven_net_reweight_overflow $timing_overflow \
    -density $place_density -max_phi_coef $place_step_limit

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Design repair
# ----------------------------------------------------------------------------
repair_design

# New buffers and resized cells join the supply nets.
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage 5_global_place

write_db $build_dir/5_global_place.odb
