# ============================================================================
# settings.tcl  Flow settings, one file per stage
# ============================================================================

# A stage's stamp holds the files up to its own, so a change restarts the
# flow at the stage whose file changed.
foreach stage {kit synth floorplan power place clock route} {
    source flow/settings/$stage.tcl
}
