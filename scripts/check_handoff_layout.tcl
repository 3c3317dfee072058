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
    lappend files fsw_$corner.lib fsw_$corner.spef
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

    # every pin with a shape, on a layer, and on a port of the netlist
    set supplies 0
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL"} {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
        if {![llength $layers]} {
            fail "fsw.lef: pin $name has no shape on a layer"
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            incr supplies
        } elseif {![dict exists $ports $name]} {
            fail "fsw.lef: pin $name is no port of fsw.v"
        } elseif {[dict get $ports $name] ne [$mterm getIoType]} {
            fail "fsw.lef: pin $name is [$mterm getIoType], [dict get $ports $name] in fsw.v"
        }
    }
    foreach name [dict keys $ports] {
        if {[$master findMTerm $name] eq "NULL"} {
            fail "fsw.lef: port $name of fsw.v has no pin"
        }
    }
    if {$supplies != 2} {
        fail "fsw.lef: $supplies supply pins, not VDD and VSS"
    }
    puts [format "INFO  fsw.lef: %.1f x %.1f um, %d pins, %d obstructions" \
        [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
        [llength [$master getMTerms]] [llength [$master getObstructions]]]
}

# ==================================================================
# Verdict
# ==================================================================

if {$failed} {
    puts "FAIL  handoff layout: $failed problems in $handoff_dir"
    exit 1
}
puts "PASS  handoff layout: [llength $files] files, abstract agrees with the netlist"
