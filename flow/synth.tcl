# ============================================================================
# synth.tcl  Yosys synthesis to sky130hd at the slow corner
# ============================================================================

yosys -import
source flow/settings.tcl
file mkdir $build_dir/reports

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
# Kit cells that the RTL instantiates, and the SRAM, stay black boxes.
read_liberty -lib -overwrite $slow_lib
read_liberty -lib -overwrite $sram_lib

read_slang --top $design_top --keep-hierarchy --ignore-assertions --blackboxed-module $sram_master \
    {*}$::env(RTL_FILES)
hierarchy -check -top $design_top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# Each unit keeps its boundary until mapping is done, so that equal registers
# of different units (the columns' queue copies) are not merged into one flop
# that would drive the whole die, and every cell carries its unit's name for
# the floorplan's end sizing and for reports.
setattr -mod -set keep_hierarchy 1 {*}$synth_units
synth -top $design_top -flatten -noabc
opt -purge

# Name every register after the signal it holds, so that equivalence
# checking can pair registers by name.
splitnets
yosys rename -wire t:*DFF*

# The order of wires and cells after splitting and renaming changes from one
# run to the next, and ABC's mapping and the enumerated names below follow
# that order. Sorting here and before the enumeration makes the netlist, and
# with it the placement, repeat on every clean build.
sort

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
set dont_use {}
foreach cell [concat $dont_use_cells $synth_dont_use] {
    lappend dont_use -dont_use $cell
}

dfflibmap -liberty $slow_lib {*}$dont_use
opt

set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints

# The trigger patterns, header terms and elastic buffer are wide and
# shallow, with most of their cycle to spare, and their cells crowd the
# routing of the west end and the channels. Mapped for area, the comparator
# array came to two thirds of the cells that delay mapping gives.
abc -liberty $slow_lib {*}$dont_use -constr $build_dir/abc.constr -D $synth_period_ps \
    -script $abc_area_script {*}$area_mapped_units

# Delay mapping with gate sizing against the driver and load, which
# sky130hd needs at this size to reach the clock.
abc -liberty $slow_lib {*}$dont_use -constr $build_dir/abc.constr -D $synth_period_ps \
    -script $abc_delay_script

setundef -zero
splitnets
opt_clean -purge

tee -q -o $build_dir/reports/synth_units.txt stat -liberty $slow_lib -liberty $sram_lib

# Flatten with every cell named after its unit instance
sort
yosys rename -enumerate -pattern _%_ {*}$synth_units
setattr -mod -unset keep_hierarchy {*}$synth_units
flatten
opt_clean -purge
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf {*}$port_buffer

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $build_dir/reports/synth_check.txt check
check -assert -mapped
tee -o $build_dir/reports/synth_area.txt stat -liberty $slow_lib -liberty $sram_lib

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
