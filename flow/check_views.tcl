# ============================================================================
# check_views.tcl  Hand-off views read back into a fresh session
# ============================================================================

source flow/settings.tcl

set out_dir  $::env(VIEWS_OUT)
set netlist  $::env(VIEWS_NETLIST)
set corners  {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set modes    {func shift capture}
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
set names [list psf.gds psf.lef psf.v psf_pg.v]
foreach corner $corners {
    lappend names psf_$corner.lib psf_$corner.spef
}
foreach mode $modes {
    lappend names psf_$mode.sdc
}
foreach name $names {
    set path $out_dir/$name
    if {![file exists $path] || [file size $path] == 0} {
        error "$path is missing or empty"
    }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib

# ----------------------------------------------------------------------------
# Supply netlist
# ----------------------------------------------------------------------------
# Every supply pin of every instance must reach VPWR or VGND.
if {$netlist eq "psf_pg.v"} {
    read_verilog $out_dir/psf_pg.v
    link_design psf

    set block [ord::get_db_block]
    set supply_pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            incr supply_pins
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? $power_net : $ground_net}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
        }
    }
    puts [format "%-24s %d instances, %d supply pins" psf_pg.v [llength [$block getInsts]] $supply_pins]

    if {[llength $failures]} {
        error "[llength $failures] supply netlist checks failed"
    }
    puts "VIEWS PASS supply netlist"
    exit
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
read_lef $out_dir/psf.lef

set master [[ord::get_db] findMaster psf]
if {$master eq "NULL"} {
    error "psf.lef holds no macro psf"
}
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]

proc pin_side {name} {
    switch -glob -- $name {
        ingress_* - hdr_*     { return west }
        egress_* - result_*   { return east }
        VPWR - VGND           { return "west east" }
        default               { return south }
    }
}

proc box_side {box width} {
    if {[$box xMin] == 0} {
        return west
    }
    if {[$box xMax] == $width} {
        return east
    }
    if {[$box yMin] == 0} {
        return south
    }
    return inside
}

set signal_layers_allowed {met1 met2 met3 met4}
set lef_pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    lappend lef_pins $name
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    set sides {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set side [box_side $box $width]
            if {$side ni [pin_side $name]} {
                fail "pin $name has a shape on the $side side"
            }
            if {$supply && $layer ne "met5"} {
                fail "supply pin $name has a shape on $layer"
            }
            if {!$supply && $layer ni $signal_layers_allowed} {
                fail "pin $name has a shape on $layer"
            }
            lappend sides $side
        }
    }
    if {$supply && ([lsearch $sides west] < 0 || [lsearch $sides east] < 0)} {
        fail "supply pin $name is not on both the west and east edges"
    }
    if {![llength $sides]} {
        fail "pin $name has no shape"
    }
}

# Each signal layer must be covered over at least 99% of the block.
foreach layer $signal_layers_allowed {
    set covered 0.0
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] eq $layer} {
            set covered [expr {$covered + double([$box getDX]) * [$box getDY]}]
        }
    }
    set share [expr {$covered / (double($width) * $height)}]
    if {$share < 0.99} {
        fail [format "obstruction covers %.1f%% of %s" [expr {100 * $share}] $layer]
    }
}
puts [format "%-24s %.2f x %.2f um, %d pins" psf.lef \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [llength $lef_pins]]

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
set layout_size [exec $::env(PYTHON_EXE) -c {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
box = top.dbbox()
print(top.name, round(box.width(), 3), round(box.height(), 3))
} $out_dir/psf.gds]
lassign $layout_size top_cell layout_width layout_height
if {$top_cell ne "psf"} {
    fail "psf.gds has the top cell $top_cell"
}
if {abs($layout_width - double($width) / $dbu) > 0.01 || abs($layout_height - double($height) / $dbu) > 0.01} {
    fail "psf.gds measures $layout_width x $layout_height um against the abstract"
}
puts [format "%-24s top cell %s, %s x %s um" psf.gds $top_cell $layout_width $layout_height]

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
# The clock-to-output of egress_valid at the smallest load must fall from
# the slow to the fast corner. A model written with several corners loaded
# would carry the slow figure at every corner.
set previous_delay ""
foreach corner $corners {
    read_liberty $out_dir/psf_$corner.lib

    set lib_pins {}
    foreach pin [get_lib_pins psf_$corner/psf/*] {
        if {![$pin is_bus]} {
            lappend lib_pins [get_name $pin]
        }
    }
    if {[lsort $lib_pins] ne [lsort $lef_pins]} {
        fail "psf_$corner.lib and psf.lef differ in their pins"
    }

    set file [open $out_dir/psf_$corner.lib]
    set text [read $file]
    close $file
    if {![regexp {pin\("egress_valid"\)[^\}]*?timing_type : rising_edge;\s*cell_rise\([^)]*\) \{\s*index_1\([^)]*\);\s*values\("([0-9.]+),} \
            $text -> delay]} {
        fail "psf_$corner.lib has no clock-to-output arc on egress_valid"
        continue
    }
    if {$previous_delay ne "" && $delay >= $previous_delay} {
        fail "psf_$corner.lib clock-to-output $delay ns is not below the slower corner's $previous_delay ns"
    }
    set previous_delay $delay
    puts [format "%-24s %d pins, egress_valid clock-to-output %s ns" psf_$corner.lib [llength $lib_pins] $delay]
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_verilog $out_dir/psf.v
link_design psf

set block [ord::get_db_block]
set netlist_ports {}
foreach bterm [$block getBTerms] {
    lappend netlist_ports [$bterm getName]
}
set signal_pins [lsearch -all -inline -not -regexp $lef_pins {^(VPWR|VGND)$}]
if {[lsort $netlist_ports] ne [lsort $signal_pins]} {
    fail "psf.v and psf.lef differ in their signal ports"
}
puts [format "%-24s %d instances, %d ports" psf.v [llength [$block getInsts]] [llength $netlist_ports]]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A driver without parasitics passes only when its net has no load, such as
# an unused SRAM output, a tie cell's spare output or a clock load cell.
foreach corner $corners {
    read_spef $out_dir/psf_$corner.spef
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}

    set loaded 0
    set unloaded 0
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+)$} $line -> driver]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins $driver]]
        set loads 0
        if {$net ni {"" NULL}} {
            set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                             + [llength [get_ports -quiet -of_objects $net]]}]
        }
        if {$loads} {
            incr loaded
            fail "psf_$corner.spef leaves the loaded driver $driver without parasitics"
        } else {
            incr unloaded
        }
    }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> count] || $count != $loaded + $unloaded} {
        fail "psf_$corner.spef annotation report was not read"
    }
    puts [format "%-24s %d drivers without parasitics, %d of them loaded" psf_$corner.spef [expr {$loaded + $unloaded}] $loaded]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Each mode is read into its own mode of the timer, so that one mode's input
# delays never replace another's.
foreach mode $modes {
    read_sdc -mode $mode $out_dir/psf_$mode.sdc
    set_mode $mode
    set clocks [llength [all_clocks]]
    if {$clocks != 2} {
        fail "psf_$mode.sdc defines $clocks clocks"
    }
    puts [format "%-24s %d clocks" psf_$mode.sdc $clocks]
}

if {[llength $failures]} {
    error "[llength $failures] view checks failed"
}
puts "VIEWS PASS $out_dir"
