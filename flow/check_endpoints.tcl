# ============================================================================
# check_endpoints.tcl  Endpoints left untimed in every mode
# ============================================================================

source flow/settings.tcl

set untimed {}
foreach mode $argv {
    set file $build_dir/reports/unconstrained_$mode.txt
    if {![file exists $file]} {
        error "check_endpoints: no endpoint list for mode $mode"
    }
    set channel [open $file]
    set names [dict create]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> pin]} {
            dict set names $pin 1
        }
    }
    close $channel
    puts [format "%-12s %6d endpoints untimed" $mode [dict size $names]]

    if {$mode eq [lindex $argv 0]} {
        set untimed [dict keys $names]
        continue
    }
    set kept {}
    foreach pin $untimed {
        if {[dict exists $names $pin]} {
            lappend kept $pin
        }
    }
    set untimed $kept
}

foreach pin [lrange $untimed 0 19] {
    puts "FAIL $pin is untimed in every mode"
}
if {[llength $untimed]} {
    error "check_endpoints: [llength $untimed] endpoints are untimed in every mode"
}
puts "check_endpoints: every endpoint is timed in some mode"
