# ------------------------------------------------------------------
# check_handoff_layout.tcl  Hand-off files and abstract read back
# ------------------------------------------------------------------

set handoff_dir $::env(HANDOFF_DIR)
set platform    $::env(PLATFORM_DIR)
set failed      0

proc fail {message} {
    puts "FAIL  handoff $message"
    incr ::failed
}

# ==================================================================
# Files
# ==================================================================

set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set files   {fsw.gds fsw.lef fsw.v func.sdc shift.sdc pins.tcl pins.txt gray_bus.txt}
foreach corner $corners {
    lappend files fsw_func_$corner.lib fsw_shift_$corner.lib fsw_$corner.spef
}
foreach name $files {
    if {![file isfile $handoff_dir/$name] || [file size $handoff_dir/$name] == 0} {
        fail "$name: missing or empty"
    }
}

# ==================================================================
# Netlist ports
# ==================================================================

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_verilog $handoff_dir/fsw.v
link_design fsw

set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    dict set ports [$bterm getName] [$bterm getIoType]
}

# ==================================================================
# Abstract
# ==================================================================

read_lef $handoff_dir/fsw.lef
set master ""
foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster fsw]
    if {$found ne "NULL"} {
        set master $found
    }
}

if {$master eq ""} {
    fail "fsw.lef: no macro fsw"
} else {
    if {[$master getType] ne "BLOCK"} {
        fail "fsw.lef: class [$master getType], not BLOCK"
    }
    if {![llength [$master getObstructions]]} {
        fail "fsw.lef: no obstructions"
    }

    # obstructions on the signal layers only
    set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
    set obstructed {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL"} {
            lappend obstructed [[$box getTechLayer] getName]
        }
    }
    set obstructed [lsort -unique $obstructed]
    if {$obstructed ne [lsort $signal_layers]} {
        fail "fsw.lef: obstructions on {$obstructed}, not on Metal1 to Metal5 alone"
    }

    # every pin with a shape, on a layer, and on a port of the netlist;
    # signal pins on one signal layer, supply pins on TopMetal1
    set supplies 0
    set width  [$master getWidth]
    set height [$master getHeight]
    set reach  {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set layers {}
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL"} {
                    lappend layers [[$box getTechLayer] getName]
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set layers [lsort -unique $layers]
        if {![llength $layers]} {
            fail "fsw.lef: pin $name has no shape on a layer"
            continue
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            incr supplies
            if {$layers ne "TopMetal1"} {
                fail "fsw.lef: supply pin $name on {$layers}, not on TopMetal1 alone"
            }
            continue
        }
        if {[llength $layers] != 1 || $layers ni $signal_layers} {
            fail "fsw.lef: pin $name on {$layers}, not on one signal layer"
        }
        if {![dict exists $ports $name]} {
            fail "fsw.lef: pin $name is no port of fsw.v"
        } elseif {[dict get $ports $name] ne [$mterm getIoType]} {
            fail "fsw.lef: pin $name is [$mterm getIoType], [dict get $ports $name] in fsw.v"
        }

        # the edge that the pin's shapes reach, and its centre along it
        lassign [lindex $boxes 0] x0 y0 x1 y1
        set edge ""
        if {$y0 == 0} {
            set edge south
        } elseif {$y1 == $height} {
            set edge north
        } elseif {$x0 == 0} {
            set edge west
        } elseif {$x1 == $width} {
            set edge east
        }
        dict set reach $name [list $edge [expr {($x0 + $x1) / 2.0}]]
    }
    foreach name [dict keys $ports] {
        if {[$master findMTerm $name] eq "NULL"} {
            fail "fsw.lef: port $name of fsw.v has no pin"
        }
    }
    if {$supplies != 2} {
        fail "fsw.lef: $supplies supply pins, not VDD and VSS"
    }

    # ==============================================================
    # Pin order
    # ==============================================================

    # Each group of the pin-order file lies on its edge, west to east in
    # the order written.
    source $handoff_dir/pins.tcl
    set ordered 0
    foreach group $pin_groups {
        lassign $group edge anchor offset names
        set last -1
        foreach name $names {
            if {![dict exists $reach $name]} {
                fail "pins.tcl: $name has no signal pin in fsw.lef"
                continue
            }
            lassign [dict get $reach $name] found x
            if {$found ne $edge} {
                fail "pins.tcl: $name belongs on the $edge edge, fsw.lef has it on the [expr {$found eq "" ? "inside" : $found}]"
            } elseif {$x <= $last} {
                fail "pins.tcl: $name lies west of the pin before it in its group"
            }
            set last $x
            incr ordered
        }
    }
    if {$ordered != [dict size $reach]} {
        fail "pins.tcl: $ordered pins in the order, [dict size $reach] signal pins in fsw.lef"
    }
    puts "INFO  pins.tcl: $ordered pins on their edges in the order of the file"

    puts [format "INFO  fsw.lef: %.1f x %.1f um, %d pins, %d obstructions" \
        [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
        [llength [$master getMTerms]] [llength [$master getObstructions]]]
}

# ==================================================================
# Gray-bus report
# ==================================================================

# The report must come from the routed database and list all twelve
# buses within their limits.
set file [open $handoff_dir/gray_bus.txt]
set text [read $file]
close $file
set buses 0
set missed 0
foreach line [split $text "\n"] {
    if {[regexp {^u_\S+\.(wr|rd)_gray\s} $line]} {
        incr buses
        if {[lindex $line end] ne "met"} {
            incr missed
        }
    }
}
if {![regexp -line {^source\s+final\.odb} $text]} {
    fail "gray_bus.txt: not taken from final.odb"
}
if {$buses != 12 || $missed} {
    fail "gray_bus.txt: $buses buses, $missed missed, not 12 met"
} else {
    puts "INFO  gray_bus.txt: 12 buses met"
}

# ==================================================================
# Verdict
# ==================================================================

if {$failed} {
    puts "FAIL  handoff layout: $failed problems in $handoff_dir"
    exit 1
}
puts "PASS  handoff layout: [llength $files] files, abstract agrees with the netlist"
