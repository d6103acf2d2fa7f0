# ============================================================================
# place.tcl  Placement settings
# ============================================================================

set place_density          0.62

# Cell density at which the placement regions are sized for their units
set region_density         0.50

# Cell density at which the merge unit's region is sized. At 0.40 the region
# reached further west over column 4, and the unit's own nets overflowed
# the center channel there by 1,401 against 489 at 0.50 (trials of run R022).
set merge_density          0.50
set timing_overflow        60
set place_step_limit       1.0
set setup_margin           0.55

# Cells whose npc layer stops within 0.27 um of a side, so that a
# neighbour's npc can stand closer than npc.2 allows: conb_1 on both sides
# and and2_0 on its left (scripts/npc_edges.py on the kit's cell layouts).
# On run R031 the one npc.2 marker stood between an and2_0 and the clock
# buffer abutting it. Each gets a site of padding on both sides before
# every legalization.
set npc_padded_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# Buffer of each SRAM data, address and control input, placed in front of
# its pin (detail_place.tcl)
set sram_input_buffer      sky130_fd_sc_hd__buf_2
