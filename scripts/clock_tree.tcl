# ------------------------------------------------------------------
# clock_tree.tcl  Insertion delay and skew of every functional clock
# ------------------------------------------------------------------

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/slow_parasitics.tcl
set report_file $::env(REPORT)

# clock, insertion limit, skew limit
set clocks [list \
    core_clk $::env(CORE_INSERTION_NS) $::env(CORE_SKEW_NS) \
    rx_clk0  $::env(LANE_INSERTION_NS) $::env(LANE_SKEW_NS) \
    rx_clk1  $::env(LANE_INSERTION_NS) $::env(LANE_SKEW_NS) \
    rx_clk2  $::env(LANE_INSERTION_NS) $::env(LANE_SKEW_NS) \
    rx_clk3  $::env(LANE_INSERTION_NS) $::env(LANE_SKEW_NS) \
    tx_clk   $::env(LANE_INSERTION_NS) $::env(LANE_SKEW_NS)]

# ==================================================================
# Design and parasitics
# ==================================================================

# The report needs a built tree: the final database, else the one
# written after clock tree synthesis.
if {[file exists $flow_dir/final.odb]} {
    set stage  final
    set source "final.odb, extracted parasitics at slow-corner RC (nominal rules, capacitance x $slow_capacitance)"
} elseif {[file exists $flow_dir/cts.odb]} {
    set stage  cts
    set source "cts.odb, parasitics estimated from placement"
} else {
    puts "FAIL  clock tree: no cts.odb or final.odb in $flow_dir, the clock tree is not built yet"
    exit 1
}
load_stage $stage
set ::clock_tree_built 1
read_constraints $constraint

# The bad inputs' ECO leaves its new nets without wires.
set extract_options {}
if {[info exists ::env(ECO)] && $::env(ECO) ne ""} {
    source $::env(ECO)
    set source "$source, ECO [file tail $::env(ECO)]"
    lappend extract_options -allow_connection_faults
}

if {$stage eq "final"} {
    read_slow_parasitics [file rootname $report_file]_slow.spef $extract_options
} else {
    estimate_parasitics -placement
}

# ==================================================================
# Latency at every register clock pin
# ==================================================================

# Insertion delay is the latest rising arrival at a flip-flop or SRAM
# clock pin, late derate included, and skew is the latest less the
# earliest of the same clock. Lockup latches carry no functional data and
# are left out.
set rows {}
set capture_rows {}
set failed 0
foreach {clock insertion_limit skew_limit} $clocks {
    set latest   -1.0
    set earliest 1e9
    set sinks    0
    set late_pin ""
    set early_pin ""
    set unreached 0
    set groups [dict create capture {} tree {}]
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set latency [expr {[$pin arrival rise max] * 1e9}]
        if {$latency < 0.0 || $latency > 1000.0} {
            if {!$unreached} {
                puts [format "FAIL  clock tree %s: %s has no clock arrival (%.3g ns)" $clock [get_full_name $pin] $latency]
            }
            incr unreached
            continue
        }
        incr sinks
        set name [get_full_name $pin]
        if {[string match *capture_data* $name] || [string match *capture_k* $name]} {
            dict lappend groups capture [list $latency $name]
        } else {
            dict lappend groups tree [list $latency $name]
        }
        if {$latency > $latest} {
            set latest $latency
            set late_pin [get_full_name $pin]
        }
        if {$latency < $earliest} {
            set earliest $latency
            set early_pin [get_full_name $pin]
        }
    }
    if {$unreached} {
        puts "FAIL  clock tree $clock: $unreached clock pins without a clock arrival"
        incr failed
    }
    if {$sinks == 0} {
        puts "FAIL  clock tree $clock: no register clock pins"
        incr failed
        continue
    }
    if {$latest <= 0.0} {
        puts "FAIL  clock tree $clock: no propagated latency"
        incr failed
    }

    set skew [expr {$latest - $earliest}]
    set ok [expr {$latest <= $insertion_limit && $skew <= $skew_limit}]
    if {!$ok} {
        incr failed
    }
    lappend rows [list $clock $sinks $earliest $latest $skew $insertion_limit $skew_limit $ok $early_pin $late_pin]

    # Receive capture registers against the rest of their lane
    if {[string match rx_clk* $clock]} {
        set capture [lsort -real -index 0 [dict get $groups capture]]
        set tree    [lsort -real -index 0 [dict get $groups tree]]
        if {[llength $capture] == 0 || [llength $tree] == 0} {
            puts "FAIL  clock tree $clock: [llength $capture] capture and [llength $tree] other registers found"
            incr failed
            continue
        }
        set means {}
        foreach group [list $capture $tree] {
            set sum 0.0
            foreach entry $group {
                set sum [expr {$sum + [lindex $entry 0]}]
            }
            lappend means [expr {$sum / [llength $group]}]
        }
        lassign $means capture_mean tree_mean
        lappend capture_rows [list $clock [llength $capture] \
            [lindex $capture 0 0] [lindex $capture end 0] $capture_mean \
            [llength $tree] [lindex $tree 0 0] [lindex $tree end 0] $tree_mean \
            [expr {$tree_mean - $capture_mean}] \
            [lindex $capture 0 1] [lindex $capture end 1] [lindex $tree 0 1] [lindex $tree end 1]]
    }
}

# ==================================================================
# Report
# ==================================================================

set report [open $report_file w]
puts $report "Clock insertion delay and skew at register clock pins"
puts $report ""
puts $report [format "%-10s %s" source $source]
puts $report [format "%-10s %s" corner "slow library (1.08 V, 125 C), SDC derates, propagated clocks"]
puts $report ""
puts $report [format "%-9s %6s %9s %9s %9s %9s %9s  %s" clock sinks min_ns max_ns skew_ns max_lim skew_lim result]
foreach row $rows {
    lassign $row clock sinks earliest latest skew insertion_limit skew_limit ok
    puts $report [format "%-9s %6d %9.3f %9.3f %9.3f %9.1f %9.1f  %s" $clock $sinks $earliest $latest $skew \
        $insertion_limit $skew_limit [expr {$ok ? "met" : "MISSED"}]]
}
puts $report ""
puts $report "Earliest and latest pins"
foreach row $rows {
    lassign $row clock - - - - - - - early_pin late_pin
    puts $report [format "%-9s %s" $clock $early_pin]
    puts $report [format "%-9s %s" "" $late_pin]
}
puts $report ""
puts $report "Receive capture registers against the other registers of their lane"
puts $report ""
puts $report [format "%-9s %5s %8s %8s %8s %6s %8s %8s %8s %8s" \
    clock capture min_ns max_ns mean_ns others min_ns max_ns mean_ns lead_ns]
foreach row $capture_rows {
    puts $report [format "%-9s %5d %8.3f %8.3f %8.3f %6d %8.3f %8.3f %8.3f %8.3f" {*}[lrange $row 0 9]]
}
puts $report ""
puts $report "Earliest and latest capture and other registers"
foreach row $capture_rows {
    lassign $row clock
    lassign [lrange $row 10 13] capture_early capture_late tree_early tree_late
    puts $report [format "%-9s capture  %s" $clock $capture_early]
    puts $report [format "%-9s capture  %s" "" $capture_late]
    puts $report [format "%-9s others   %s" "" $tree_early]
    puts $report [format "%-9s others   %s" "" $tree_late]
}
close $report

puts "clock tree: $source"
foreach row $capture_rows {
    puts [format "FIGURE clock_%s_capture_lead_ns %.3f" [lindex $row 0] [lindex $row 9]]
}
foreach row $rows {
    lassign $row clock sinks earliest latest skew insertion_limit skew_limit ok
    puts [format "FIGURE clock_%s_insertion_ns %.3f" $clock $latest]
    puts [format "FIGURE clock_%s_skew_ns %.3f" $clock $skew]
    if {!$ok} {
        puts [format "FAIL  clock tree %s: insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" \
            $clock $latest $insertion_limit $skew $skew_limit]
    }
}
if {[llength $rows] != 6 || [llength $capture_rows] != 4 || $failed} {
    puts "FAIL  clock tree: [llength $rows] of 6 clocks reported, $failed failing, table in $report_file"
    exit 1
}
puts "PASS  clock tree: 6 clocks within their insertion and skew limits ($stage)"
