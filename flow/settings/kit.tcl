# ============================================================================
# kit.tcl  Kit, views and design-wide settings
# ============================================================================

set design_top             psf
set build_dir              build/flow
set thread_count           8

set platform_dir           $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef               $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef               $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib               $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

set sram_master            sky130_sram_2kbyte_1rw1r_32x512_8
set sram_kit_dir           $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set view_dir               $build_dir/macro_views
set sram_lef               $view_dir/$sram_master.lef
set sram_lib               $view_dir/${sram_master}_TT_1p8V_25C.lib

set power_net              VPWR
set ground_net             VGND
set tie_cell               sky130_fd_sc_hd__conb_1
set port_buffer            {sky130_fd_sc_hd__buf_4 A X}

# Probe, bleeder and low-power cells are kept out as in the kit's platform.
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
}

# Constraints and layers of every stage after synthesis
set flow_sdc               constraints/psf_flow.sdc
set signal_layers          met1-met4
set clock_layers           met3-met4
