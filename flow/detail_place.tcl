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
# SRAM input buffers
# ----------------------------------------------------------------------------
# Every SRAM input but the clocks gets a buffer of its own, placed outside
# the halo in front of its pin, so that the wire into the pin is a few um
# long. On run R035's route 200 SRAM input pins broke the antenna side area
# rule: their gate area is small (0.06 um2 in the flow's copy of the LEF),
# and long met3 and met4 wires ran straight into them, up to a ratio of
# 22,268, beyond what diodes can repair. Shared data nets also ran from one
# driver to the pins of three columns, up to 3.356 ns of slew at column 4's
# din0[30] (record R035). The buffers are kept from this stage's setup
# repair, which could otherwise take them out again on the address paths,
# and released after it: held to the end, they stopped the repair on the
# global route, which could then not buffer a long address net in front of
# them (RSZ-3006, run R039).
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set buffer_master [[ord::get_db] findMaster $sram_input_buffer]
set reach [expr {round(($macro_halo + 0.5) * $dbu)}]
set width [$buffer_master getWidth]
set height [$buffer_master getHeight]
set buffered 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    set prefix [regsub {[./]u_macro$} [$inst getName] {}]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [string match clk* $pin] || [$iterm getNet] eq "NULL"} continue
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set edges [list \
            [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
            [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
        switch [lindex [lsort -integer -stride 2 -index 0 $edges] 1] {
            west  { set location [list [expr {[$box xMin] - $reach - $width}] [expr {$y - $height / 2}]] }
            east  { set location [list [expr {[$box xMax] + $reach}] [expr {$y - $height / 2}]] }
            south { set location [list [expr {$x - $width / 2}] [expr {[$box yMin] - $reach - $height}]] }
            north { set location [list [expr {$x - $width / 2}] [expr {[$box yMax] + $reach}]] }
        }
        set name $prefix.input_buffer_[regsub -all {[^A-Za-z0-9]+} $pin _]
        set name [string trimright $name _]
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block ${name}_out]
        set feed [$iterm getNet]
        $iterm disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $net
        $iterm connect $net
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        incr buffered
    }
}
puts "SRAM input buffers: $buffered"
global_connect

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

foreach inst [$block getInsts] {
    if {[string match *.input_buffer_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}

# New buffers and resized cells join the supply nets.
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage 6_detail_place

write_db $build_dir/6_detail_place.odb
