# ------------------------------------------------------------------
# check_handoff_timing.tcl  Timing models and parasitics read back
# ------------------------------------------------------------------

set handoff_dir $::env(HANDOFF_DIR)
set platform    $::env(PLATFORM_DIR)
set corners     {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set failed      0

proc fail {message} {
    puts "FAIL  handoff $message"
    incr ::failed
}

# ==================================================================
# Netlist
# ==================================================================

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $handoff_dir/fsw.v
link_design fsw
set ports [get_ports *]

# ==================================================================
# Parasitics
# ==================================================================

# Every driver must be annotated from each corner's file. The files are
# kept apart by name, because a second file read plainly would leave the
# nets it lacks annotated from the first.
foreach corner $corners {
    set name fsw_$corner.spef
    if {[catch {read_spef -name $corner $handoff_dir/$name} message]} {
        fail "$name: $message"
        continue
    }
    with_output_to_variable text [list report_parasitic_annotation -name $corner -report_unannotated]
    if {![regexp {Found (\d+) unannotated drivers} $text -> listed]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail "$name: no annotation report"
        continue
    }

    # An output left open, as on an unused spare cell, has no wire to
    # annotate, nor has a tie cell whose loads a metal-only ECO took, nor a
    # cell that timing repair left without a load. The last are counted
    # apart, since the spare table lists them too.
    set missing 0
    set open 0
    set unloaded 0
    set inside 0
    foreach line [split $text "\n"] {
        if {[string match "Found * unannotated drivers*" $line]} {
            set inside 1
            continue
        }
        if {[string match "Found *" $line]} {
            set inside 0
        }
        set pin_name [string trim $line]
        if {!$inside || $pin_name eq ""} continue
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL" || [string first / $pin_name] < 0} {
            incr missing
        } elseif {[$pin net] eq "NULL"} {
            incr open
        } elseif {[llength [get_pins -quiet -of_objects [$pin net]]] == 1
                  && ![llength [get_ports -quiet -of_objects [$pin net]]]
                  && [string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr open
        } elseif {[llength [get_pins -quiet -of_objects [$pin net]]] == 1
                  && ![llength [get_ports -quiet -of_objects [$pin net]]]} {
            incr unloaded
        } else {
            incr missing
        }
    }
    if {$missing + $open + $unloaded != $listed} {
        fail "$name: $listed unannotated drivers reported, [expr {$missing + $open + $unloaded}] read"
    } elseif {$missing || $partial} {
        fail "$name: $missing drivers unannotated, $partial partly"
    } else {
        puts "INFO  $name: every driver annotated, $open open outputs or unloaded tie cells, $unloaded other cells without a load"
    }
}

# ==================================================================
# Timing models
# ==================================================================

# Each model must hold the cell fsw with every port of the netlist, in
# the same direction, and time some port against a clock.
set models 0
foreach mode {func shift} {
    foreach corner $corners {
        set library fsw_${mode}_$corner
        set name $library.lib
        incr models
        if {[catch {read_liberty $handoff_dir/$name} message]} {
            fail "$name: $message"
            continue
        }
        set cell [get_lib_cells -quiet $library/fsw]
        if {![llength $cell]} {
            fail "$name: no cell fsw in library $library"
            continue
        }
        set wrong 0
        foreach port $ports {
            set pin [get_lib_pins -quiet $library/fsw/[get_name $port]]
            if {![llength $pin] || [get_property $pin direction] ne [get_property $port direction]} {
                fail "$name: port [get_name $port] missing or turned"
                incr wrong
            }
        }
        if {![llength [get_timing_edges -of_objects $cell]]} {
            fail "$name: no timing arcs"
            incr wrong
        }
        if {!$wrong} {
            puts "INFO  $name: cell fsw with all [llength $ports] ports and timing arcs"
        }
    }
}

# ==================================================================
# Verdict
# ==================================================================

if {$failed} {
    puts "FAIL  handoff timing: $failed problems in $handoff_dir"
    exit 1
}
puts "PASS  handoff timing: $models models and [llength $corners] parasitics files read back"
