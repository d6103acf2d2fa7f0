# ============================================================================
# corners.tcl  Slow and fast corner views, and the routed stages' opening
# ============================================================================

# Technology, cells and SRAM at the slow and fast corners. The SRAM has a
# typical view only, which serves both corners under the SDC's doubled
# derate.
proc read_corner_views {} {
    global tech_lef cell_lef sram_lef slow_lib sram_lib
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef

    set fast_lib [file join [file dirname $slow_lib] sky130_fd_sc_hd__ff_n40C_1v95.lib]
    define_corners ss_100C_1v60 ff_n40C_1v95
    read_liberty -corner ss_100C_1v60 $slow_lib
    read_liberty -corner ss_100C_1v60 $sram_lib
    read_liberty -corner ff_n40C_1v95 $fast_lib
    read_liberty -corner ff_n40C_1v95 $sram_lib
}

# Opens a database after the clock trees with both corners, the given
# constraints and the routing layers, as every route stage does.
proc open_routed {database sdc} {
    global platform_dir signal_layers clock_layers layer_adjustment dont_use_cells npc_padded_cells
    read_corner_views
    read_db $database
    set ::clock_tree_built 1
    read_sdc $sdc

    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_dont_use [get_lib_cells $dont_use_cells]
    set_placement_padding -masters $npc_padded_cells -left 1 -right 1
}
