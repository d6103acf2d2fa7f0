# ============================================================================
# power.tcl  Power grid settings
# ============================================================================

set rail_width             0.48
set strap_width            1.6
set met5_pitch             27.2

# Largest met4 pair pitch in each region, from the block's IR share and the
# region's peak current density
set west_strap_pitch       344.0
set channel_strap_pitch    621.0
set center_strap_pitch     446.0
set east_strap_pitch       692.0

# The two straps of a pair stand two routing cells apart, so that no
# routing cell holds both.
set pair_separation        13.8
