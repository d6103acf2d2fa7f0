# ============================================================================
# detail_place.tcl  Legalization and setup repair with margin
# ============================================================================

source flow/libraries.tcl
source flow/report.tcl
read_db $build_dir/5_global_place.odb
read_sdc $flow_sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $dont_use_cells]
set_placement_padding -masters $npc_padded_cells -left 1 -right 1

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# Setup is repaired against a margin, so that the 75 MHz step later only has
# to recover what extraction and the shorter period take.
repair_timing -setup -setup_margin $setup_margin

detailed_placement
optimize_mirroring
check_placement -verbose

# New buffers and resized cells join the supply nets.
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage 6_detail_place

write_db $build_dir/6_detail_place.odb
