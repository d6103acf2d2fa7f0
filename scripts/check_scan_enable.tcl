# ============================================================================
# check_scan_enable.tcl  scan_en timed into every SCE pin
# ============================================================================

# Every scan flop's and clock gate's SCE pin must end a setup and a hold path
# from scan_en in the mode that CHECK_SDC gives, so that the enable is timed
# against its budget between the last shift edge and the capture edge.

source flow/libraries.tcl
read_db $::env(CHECK_DB)

read_sdc $::env(CHECK_SDC)

# SCE pins of the scan flops and clock gates
set enable_pins [get_pins -hierarchical */SCE]
set enable_count [llength $enable_pins]
if {!$enable_count} {
    error "check_scan_enable: no SCE pin in $::env(CHECK_DB)"
}

# Endpoints of the paths from scan_en
foreach delay {max min} {
    set paths [find_timing_paths -from [get_ports scan_en] -to $enable_pins -path_delay $delay \
        -group_path_count [expr {2 * $enable_count}] -endpoint_path_count 1 -unique_paths_to_endpoint]
    set ends [dict create]
    set worst ""
    foreach path $paths {
        dict set ends [get_full_name [get_property $path endpoint]] 1
        set path_slack [get_property $path slack]
        if {$worst eq "" || $path_slack < $worst} {
            set worst $path_slack
        }
    }
    set timed($delay) [dict size $ends]
    set slack($delay) [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

set mode [file rootname [file tail $::env(CHECK_SDC)]]
puts [format "check_scan_enable: %s, %d of %d SCE pins end a setup path from scan_en (worst slack %s) and %d a hold path (worst slack %s)" \
    $mode $timed(max) $enable_count $slack(max) $timed(min) $slack(min)]
if {$timed(max) != $enable_count || $timed(min) != $enable_count} {
    error "check_scan_enable: $mode leaves SCE pins untimed from scan_en"
}
puts "check_scan_enable: PASS"
