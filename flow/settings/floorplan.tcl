# ============================================================================
# floorplan.tcl  Floorplan and pin settings
# ============================================================================

set target_utilization     0.45

# The outline is sized at a lower utilization than the target: at 0.45 the
# trial global route asked for 92.6% of the routing resources and
# overflowed by 168,360 (run R018). At 0.30 and 1.7 the center channel's
# met3 was full at three columns, so the outline is sized at 0.27 and 1.61,
# which gives the center channel 303 um in place of 219 (run R022). The
# aspect ratio is 1.61 rather than 1.60 because whole routing cells of
# column pitch take a few um off the width.
set outline_utilization    0.27
set site_name              unithd
set tap_master             sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance           14

# Allowance for repair buffers and resizing from synthesis with scan flops
# to placement. Run R009 grew the cells by 10%.
set placement_growth       0.23

set aspect_ratio           1.61

# Units whose area shares out the width that the macro columns and channels
# leave between the west and east ends
set west_units {u_ebuf u_header u_repack u_word_reset u_core_reset}
set east_units {u_merge u_egress}

# Region sizes in um from the macro plan
set channel_width          50.0

# Both ends at 0.30. At 0.40 the west end was 134 um wide, and the placer
# packed its stream units at about 0.7 between y 300 and 1,100 um; the
# route stage's global route then overflowed by 425 there, 399 of it
# vertical at the center channel's mouths (run R033). At 0.30 (176 um) the
# same stage overflowed by 22 in the west end and by 456 in all, against
# 1,058 (trial R033b). The east end had been sized at 0.25 to widen the
# merge unit's region (run R022); with the unit in group slices it
# overflows nowhere at 0.30 (202 um), and the core keeps its width.
set end_density            0.30
set east_end_density       0.30
set edge_gap               20.0

# Window for the depth of the south row's top edge into its routing cell,
# in um, and the least south gap that the row may leave (floorplan.tcl)
set south_edge_phase_min   0.58
set south_edge_phase_max   0.70
set south_gap_min          10.0
set macro_halo             2.0
set center_minimum         80.0
set end_density_limit      0.70

# One row and six sites of margin keep the rails inside the die and the
# rows on the routing tracks.
set core_margin_x          2.76
set core_margin_y          2.72

set pin_layer_ew           met3
set pin_layer_ns           met2
set stream_pin_span        240.0
set pin_end_margin         5.0
