# ============================================================================
# synth.tcl  Synthesis settings
# ============================================================================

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
