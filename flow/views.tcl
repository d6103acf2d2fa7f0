# ============================================================================
# views.tcl  Hand-off views of one routed database
# ============================================================================

source flow/settings.tcl

set database  $::env(VIEWS_DB)
set out_dir   $::env(VIEWS_OUT)
set sdc_dir   $::env(VIEWS_SDC_DIR)
set corner    [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]
set mode      [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : ""}]

file mkdir $out_dir
read_db $database

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------
# Every layer that the block draws on is covered whole, so the chip routes
# around the block and meets it only at its pins.
if {$corner eq "" && $mode eq ""} {
    write_abstract_lef -bloat_occupied_layers $out_dir/psf.lef

    write_verilog -remove_cells {
        sky130_fd_sc_hd__fill_*
        sky130_fd_sc_hd__tapvpwrvgnd_1
    } $out_dir/psf.v
    write_verilog -include_pwr_gnd $out_dir/psf_pg.v
    exit
}

# ----------------------------------------------------------------------------
# Corner libraries
# ----------------------------------------------------------------------------
# The SRAM has a typical view only, which serves every corner with the
# doubled derate of the constraints.
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set lib_corner   [expr {$corner eq "" ? "ss_100C_1v60" : $corner}]

read_liberty $cell_lib_dir/sky130_fd_sc_hd__$lib_corner.lib
read_liberty $sram_lib

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Each corner is extracted in a run of its own (extract.tcl).
source flow/extract.tcl
if {$corner ne ""} {
    extract_corner $corner $out_dir/psf_$corner.spef
}

read_spef $out_dir/psf_$lib_corner.spef

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------
# Port budgets refer to the register nearest the tree's mean arrival, which
# the constraints find once the tree is marked as built.
set ::clock_tree_built 1

if {$mode ne ""} {
    read_sdc $sdc_dir/psf_$mode.sdc
    write_sdc -no_timestamp $out_dir/psf_$mode.sdc
    exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# write_timing_model adds an input's driving cell into every arc from that
# input, the clocks' too, so the functional constraints are read without
# their port drivers. The chip times its own drivers against the model.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_sdc $sdc_dir/psf_func.sdc

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name psf_$corner -cell_name psf $out_dir/psf_$corner.lib
