# ============================================================================
# finish.tcl  Fill cells, final database, netlist and picture
# ============================================================================

source flow/libraries.tcl
set_thread_count $thread_count
read_db $build_dir/9_clean.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill only, since decap cells placed after routing can break the
# spacing to wires already in place.
filler_placement {
    sky130_fd_sc_hd__fill_8
    sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_1
}
check_placement
global_connect

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
write_db  $build_dir/10_final.odb
write_db  $build_dir/final.odb
write_def $build_dir/final.def

write_verilog -remove_cells {
    sky130_fd_sc_hd__fill_*
    sky130_fd_sc_hd__tapvpwrvgnd_1
} $build_dir/final.v

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
# At 4 um a pixel the block fits a picture of about 660 by 375. The supply
# straps would hide the signal wiring beneath them at this scale.
save_image -resolution 4.0 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $build_dir/reports/layout.png
