# ============================================================================
# settings.tcl  Flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Kit and views
# ----------------------------------------------------------------------------
set design_top             psf
set build_dir              build/flow
set thread_count           8

set platform_dir           $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef               $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef               $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib               $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

set sram_master            sky130_sram_2kbyte_1rw1r_32x512_8
set sram_kit_dir           $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set view_dir               $build_dir/views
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

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth_period_ps        13888
set abc_driver             sky130_fd_sc_hd__buf_1
set abc_load_ff            5
set abc_delay_script       "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
set abc_area_script        "+strash;dch -f;amap;topo;stime -c"

# Units mapped for area rather than delay
set area_mapped_units      {psf_pattern* psf_header* psf_ebuf*}

# Synthesis maps no scan or enable flop, so that every register gets a
# plain scan twin in the scan step.
set synth_dont_use {
    sky130_fd_sc_hd__edfxtp_*
    sky130_fd_sc_hd__edfxbp_*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
}

# Units mapped within their own boundary and flattened after mapping
set synth_units {
    psf_ebuf* psf_header* psf_repack* psf_evq* psf_hash* psf_table*
    psf_column* psf_pattern* psf_merge* psf_egress*
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set target_utilization     0.45
set site_name              unithd
set tap_master             sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance           14

# Allowance for repair buffers and resizing from synthesis with scan flops
# to placement. Run R009 grew the cells by 10%.
set placement_growth       0.23

# Units that the west and east ends are sized to hold
set west_units {u_ebuf u_header u_repack u_evq u_hash u_table u_word_reset u_core_reset}
set east_units {u_merge u_egress}

# Region sizes in um from the macro plan. Each end is sized for its units
# at its own density: the west end also holds three placement regions.
set west_density           0.30
set east_density           0.33
set channel_width          50.0
set center_height          200.0
set edge_gap               20.0
set macro_halo             2.0

# One row and six sites of margin keep the rails inside the die and the
# rows on the routing tracks.
set core_margin_x          2.76
set core_margin_y          2.72

set pin_layer_ew           met3
set pin_layer_ns           met2
set stream_pin_span        240.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width             0.48
set strap_width            1.6
set met5_pitch             27.2

# A column of SRAM and channel spans this many met4 strap pitches.
set column_strap_pitches   17

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set flow_sdc               constraints/psf_flow.sdc
set place_density          0.62

# Cell density at which the placement regions are sized for their units
set region_density         0.31
set timing_overflow        60
set place_step_limit       1.0
set setup_margin           0.55

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set signal_layers          met1-met4
set clock_layers           met3-met4
set layer_adjustment       {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
# Rounds of congestion repair in global routing, and of detailed routing
# where the global route still overflows (the router counts its rounds
# from 0, so its last round is one less)
set route_congestion_rounds 10
set congested_route_rounds 2

# The route stage runs alone, so its router takes most of the machine.
set route_thread_count     14
