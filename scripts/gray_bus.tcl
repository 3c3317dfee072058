# ------------------------------------------------------------------
# gray_bus.tcl  Gray pointer bus spread and launch delay report
# ------------------------------------------------------------------

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/slow_parasitics.tcl
set report_file  $::env(REPORT)
set spread_limit $::env(GRAY_SPREAD_NS)
set launch_limit $::env(GRAY_LAUNCH_NS)

# ==================================================================
# Design and parasitics
# ==================================================================

# Routed timing once the final database exists. Before that, the clock
# tree or placement database with estimated parasitics stands in, and
# the report says so.
if {[file exists $flow_dir/final.odb]} {
    set stage  final
    set source "final.odb, extracted parasitics at slow-corner RC (nominal rules, capacitance x $slow_capacitance), propagated clocks"
    set ::clock_tree_built 1
} elseif {[file exists $flow_dir/cts.odb]} {
    set stage  cts
    set source "cts.odb, parasitics estimated from placement, propagated clocks (estimate, not routed)"
    set ::clock_tree_built 1
} elseif {[file exists $flow_dir/place.odb]} {
    set stage  place
    set source "place.odb, parasitics estimated from placement, ideal clocks (estimate, not routed)"
    set ::clock_tree_built 0
} else {
    puts "FAIL  gray bus: no final.odb, cts.odb or place.odb in $flow_dir"
    exit 1
}
load_stage $stage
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
# Buses
# ==================================================================

# Each bus runs from a pointer register (wr_gray or rd_gray) to the first
# stage of its synchronizer, bit by bit. Arrival is measured against the
# capture clock: launch clock latency plus the launch-to-D delay less the
# clock latency of the first stage.
proc bits_of {pattern index_pattern} {
    set bits {}
    foreach cell [get_cells -quiet $pattern] {
        if {[regexp $index_pattern [get_full_name $cell] -> bit]} {
            dict set bits $bit $cell
        }
    }
    return $bits
}

proc pin_of {cell port} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $port} {
            return $pin
        }
    }
    error "[get_full_name $cell] has no pin $port"
}

# Ideal clocks have no latency. A propagated arrival below 0 or above
# 1 us marks a pin that its clock does not reach.
proc latency_ns {pin} {
    if {!$::clock_tree_built} {
        return 0.0
    }
    set latency [expr {[$pin arrival rise max] * 1e9}]
    if {$latency < 0.0 || $latency > 1000.0} {
        error "[get_full_name $pin] has no clock arrival ([format %.3f $latency] ns)"
    }
    return $latency
}

set units {u_lane_rx0 u_lane_rx1 u_lane_rx2 u_lane_rx3 u_tx_fifo_a u_tx_fifo_b}
set rows {}
set failed 0
set worst_spread 0.0
set worst_launch 0.0

foreach unit $units {
    foreach pointer {wr rd} {
        set bus      $unit.${pointer}_gray
        set launches [bits_of $bus* "\\.${pointer}_gray\\\[(\\d+)\\\]"]
        set captures [bits_of $unit.u_sync_$pointer.stage1* "\\.stage1\\\[(\\d+)\\\]"]
        if {![dict size $launches] || [lsort -integer [dict keys $launches]] ne [lsort -integer [dict keys $captures]]} {
            puts "FAIL  gray bus $bus: pointer bits [lsort [dict keys $launches]], first-stage bits [lsort [dict keys $captures]]"
            incr failed
            continue
        }

        set arrivals {}
        set launch_max 0.0
        set problem ""
        foreach bit [lsort -integer [dict keys $launches]] {
            set launch  [dict get $launches $bit]
            set capture [dict get $captures $bit]
            set data_pin [pin_of $capture D]
            set path [lindex [find_timing_paths -from $launch -to $data_pin -path_delay max] 0]
            if {$path eq ""} {
                set problem "bit $bit has no timed path"
                break
            }
            if {[$path path_group_name] ne "path delay"} {
                set problem "bit $bit is not under the crossing bound (group [$path path_group_name])"
                break
            }
            set delay [get_property [lindex [get_property $path points] end] arrival]
            if {[catch {
                set arrival [expr {[latency_ns [pin_of $launch CLK]] + $delay - [latency_ns [pin_of $capture CLK]]}]
            } message]} {
                set problem $message
                break
            }
            lappend arrivals $arrival
            set launch_max [expr {max($launch_max, $delay)}]
        }
        if {$problem ne ""} {
            puts "FAIL  gray bus $bus: $problem"
            incr failed
            continue
        }

        set early  [tcl::mathfunc::min {*}$arrivals]
        set late   [tcl::mathfunc::max {*}$arrivals]
        set spread [expr {$late - $early}]
        set ok [expr {$spread <= $spread_limit && $launch_max <= $launch_limit}]
        if {!$ok} {
            incr failed
        }
        set worst_spread [expr {max($worst_spread, $spread)}]
        set worst_launch [expr {max($worst_launch, $launch_max)}]
        lappend rows [format "%-22s %4d %10.3f %10.3f %10.3f %10.3f  %s" $bus [llength $arrivals] \
            $launch_max $early $late $spread [expr {$ok ? "met" : "MISSED"}]]
    }
}

# ==================================================================
# Report
# ==================================================================

set report [open $report_file w]
puts $report "Gray pointer buses, launch to first synchronizer stage"
puts $report ""
puts $report [format "%-10s %s" source $source]
puts $report [format "%-10s %s" corner "slow library (1.08 V, 125 C), SDC derates"]
puts $report [format "%-10s %s" limits "spread $spread_limit ns, launch to first stage $launch_limit ns"]
puts $report [format "%-10s %s" arrival "launch clock latency + launch to D - first-stage clock latency"]
puts $report ""
puts $report [format "%-22s %4s %10s %10s %10s %10s  %s" bus bits launch_ns early_ns late_ns spread_ns result]
foreach row $rows {
    puts $report $row
}
close $report

puts "gray bus: $source"
foreach row $rows {
    puts "  $row"
}
puts [format "FIGURE gray_bus_spread_ns %.3f" $worst_spread]
puts [format "FIGURE gray_bus_launch_ns %.3f" $worst_launch]
if {[llength $rows] != 12 || $failed} {
    puts "FAIL  gray bus: [llength $rows] of 12 buses reported, $failed failing, table in $report_file"
    exit 1
}
puts "PASS  gray bus: 12 buses within $spread_limit ns spread and $launch_limit ns launch ($stage)"
