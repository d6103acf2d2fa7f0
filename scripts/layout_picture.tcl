# ============================================================================
# layout_picture.tcl  Cell and macro outlines of a database for a picture
# ============================================================================

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(PICTURE_DB)

set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
# Fill, decap and tap cells cover the rows of a routed block, so they are
# left out, and the picture shows the logic.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__(fill|decap|tapvpwrvgnd)} $master]} continue
    set box [$inst getBBox]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
