# ============================================================================
# extract.tcl  Extraction of one corner's parasitics from a routed database
# ============================================================================

# The kit's extraction rules come in max, nom and min sets for the slow,
# typical and fast corners. The technology LEF gives the cuts no resistance,
# so they get the kit's figures for one cut in ohms. Each corner is
# extracted in a run of its own.
proc extract_corner {corner spef} {
    set rules_set [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules_set.calibre
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    write_spef $spef
}

# Run as a script, it extracts EXTRACT_CORNER of EXTRACT_DB into EXTRACT_SPEF.
if {[info exists ::env(EXTRACT_DB)]} {
    source flow/settings.tcl
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_db $::env(EXTRACT_DB)
    extract_corner $::env(EXTRACT_CORNER) $::env(EXTRACT_SPEF)
}
