# ------------------------------------------------------------------
# path_classes.tcl  Worst setup path of each class at a stage
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../scripts/slow_parasitics.tcl
set stage $::env(PATH_STAGE)
load_stage $stage
if {$stage ni {place spares}} {
    set ::clock_tree_built 1
}
source [file dirname [info script]]/scenes.tcl

# Only the slow functional scene is reported, so every scene takes the
# slow corner's parasitics.
if {$stage eq "final"} {
    read_slow_parasitics [file rootname $::env(PATH_REPORT)]_slow.spef
} elseif {$stage eq "groute"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Gates of release 2.1: queue entries, write and read data, windows,
# replay capture and local port
set gates     [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set old_gates {}
set new_gates {}
foreach gate $gates {
    regsub {\.u_cell$} [get_full_name $gate] {} name
    if {[regexp {u_gate_entry[01]$|u_gate_wdata|u_gate_rdata[01]$|u_gate_window|u_replay_gate|u_gate_(in|out)_(main|spare)$} $name]} {
        lappend old_gates $gate
    } else {
        lappend new_gates $gate
    }
}

proc enable_pins {cells} {
    set pins {}
    foreach cell $cells {
        lappend pins [get_pins [get_full_name $cell]/GATE]
    }
    return $pins
}

# class name, report_checks arguments
set classes [list \
    "register to register, core_clk"   [list -from [get_clocks core_clk] -to [get_clocks core_clk]] \
    "register to register, lane clocks" [list -from [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}] -to [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]] \
    "transmit clock, to registers and pins" [list -from [get_clocks tx_clk] -to [get_clocks tx_clk]] \
    "SRAM read"                        [list -through [get_pins -hierarchical */A_DOUT*]] \
    "SRAM inputs"                      [list -to [get_pins -hierarchical {*/A_ADDR* */A_DIN* */A_BM* */A_WEN */A_MEN */A_REN}]] \
    "input ports"                      [list -from [all_inputs]] \
    "output ports"                     [list -to [all_outputs]] \
    "clock-gate enables, release 2.1"  [list -to [enable_pins $old_gates]] \
    "clock-gate enables, new"          [list -to [enable_pins $new_gates]] \
]

set out [open $::env(PATH_REPORT) w]
puts $out [format "%-38s %9s  %s" "class ($stage, func_slow)" "slack" "endpoint"]
foreach {name arguments} $classes {
    if {[lindex $arguments 1] eq ""} {
        puts $out [format "%-38s %9s" $name "--"]
        continue
    }
    set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set worst ""
    foreach path $paths {
        if {[$path path_group_name] in {asynchronous {path delay}}} continue
        if {$worst eq "" || [$path slack] < [$worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        error "path classes: no path in class $name"
    }
    puts $out [format "%-38s %9.3f  %s" $name [expr {[$worst slack] * 1e9}] [get_full_name [$worst pin]]]
}
puts $out [format "%-38s %9d" "gates, release 2.1 and new" [llength $old_gates]]
puts $out [format "%-38s %9d" "" [llength $new_gates]]
close $out
