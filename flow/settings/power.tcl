# ============================================================================
# power.tcl  Power grid settings
# ============================================================================

set rail_width             0.48
set strap_width            1.6
set met5_pitch             27.2

# A column of SRAM and channel spans this many met4 strap pitches.
set column_strap_pitches   17
