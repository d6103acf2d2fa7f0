# ============================================================================
# pin_access.tcl  Routes one SRAM's signal pins alone, at a given position
# ============================================================================
# The macro's west edge goes to the block's column 0 position plus
# PA_DX um, its south edge to PA_Y, in orientation PA_ORIENT. The router's
# markers go to PA_OUT.drc. The test has 800 x 800 um of die, the kit's
# tracks and no power grid.

source flow/settings.tcl
set_thread_count $::env(PA_THREADS)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_verilog $::env(PA_NETLIST)
link_design pin_access_test

initialize_floorplan -die_area {0 0 800 800} -core_area {10 10 790 790} -site unithd
source $platform_dir/make_tracks.tcl

set inst [[ord::get_db_block] findInst m]
$inst setOrient $::env(PA_ORIENT)
$inst setLocation [expr {round($::env(PA_X) * 1000)}] [expr {round($::env(PA_Y) * 1000)}]
$inst setPlacementStatus FIRM
set box [$inst getBBox]
puts [format "pin access: macro %s at %.3f %.3f to %.3f %.3f" [$inst getOrient] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]

set_routing_layers -signal $signal_layers
place_pins -hor_layers met3 -ver_layers met4
global_placement -skip_io -density 0.3
detailed_placement
global_route
detailed_route -output_drc $::env(PA_OUT).drc -verbose 0 \
    -droute_end_iter [expr {$::env(PA_ROUNDS) - 1}]
