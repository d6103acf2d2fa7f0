# ============================================================================
# macro_views.tcl  Run-time SRAM views for the flow
# ============================================================================

source flow/settings.tcl
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Liberty without the address and mask slew limit
# ----------------------------------------------------------------------------
# The kit's 0.04 ns limit on addr and wmask is met by no cell and stops
# repair_design. The SDC's max transition holds these pins instead.
set source [open $sram_kit_dir/lib/${sram_master}_TT_1p8V_25C.lib]
set text [read $source]
close $source

set removed [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text]
if {$removed != 3} {
    error "expected 3 pin limits of 0.04 ns in the $sram_master Liberty, found $removed"
}

set target [open $sram_lib w]
puts -nonewline $target $text
close $target

# ----------------------------------------------------------------------------
# LEF with antenna gate area on every input
# ----------------------------------------------------------------------------
# The kit's LEF has no antenna values, so check_antennas would pass long
# nets into the macro that break the rule in the GDS.
set source [open $sram_kit_dir/lef/$sram_master.lef]
set text [read $source]
close $source

set added [regsub -all {(\n(\s*)DIRECTION INPUT ;)} $text "\\1\n\\2ANTENNAGATEAREA 0.06 ;" text]
if {$added != 59} {
    error "expected 59 input pins in the $sram_master LEF, found $added"
}

set target [open $sram_lef w]
puts -nonewline $target $text
close $target

puts "views: $removed slew limits removed, $added input pins given antenna gate area"
