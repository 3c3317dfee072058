# ------------------------------------------------------------------
# global_route.tcl  Global routing, timing repair and antennas
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
set start [clock seconds]
load_stage cts
set ::clock_tree_built 1
source [file dirname [info script]]/scenes.tcl

set block      [ord::get_db_block]
set report_dir $flow_dir/reports
file mkdir $report_dir

# ==================================================================
# Routing model
# ==================================================================

# Signals and clocks stay on Metal1 to Metal5, under the TopMetal1 grid.
# Metal2 and Metal3 are reserved most, since crowding them slows
# detailed routing.
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ==================================================================
# Global route
# ==================================================================

# Overflow stops the stage here, ahead of detailed routing.
global_route \
    -congestion_report_file $report_dir/congestion.rpt \
    -verbose

estimate_parasitics -global_routing
set before [scene_slack_rows]

# ==================================================================
# Timing repair
# ==================================================================

# Repair runs only where the routes broke timing, and the nets that it
# touches are routed again.
set failing 0
foreach name $scenes {
    set scene [sta::find_scene $name]
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
        set failing 1
    }
}
if {$failing} {
    global_route -start_incremental
    repair_timing -setup -setup_margin 0.05
    repair_timing -hold  -hold_margin  0.1
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# ==================================================================
# Antennas
# ==================================================================

# Diodes go beside the gates of long nets and keep 30% below the
# kit's ratios. The diode cell is kept out of every other step.
unset_dont_use sg13g2_antennanp
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
global_route -end_incremental
set_dont_use sg13g2_antennanp
set antennas [check_antennas -report_file $report_dir/groute_antennas.txt]
check_placement -verbose

# ==================================================================
# Reports
# ==================================================================

estimate_parasitics -global_routing
check_constraints
save_stage groute

foreach scene $scenes {
    report_checks -scenes $scene -path_delay max -group_path_count 3 -format full_clock_expanded > $report_dir/groute_${scene}_setup.txt
    report_checks -scenes $scene -path_delay min -group_path_count 3 -format full_clock_expanded > $report_dir/groute_${scene}_hold.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/groute_electrical.txt

set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        incr diodes
    }
}

set summary [open $flow_dir/groute_summary.txt w]
puts $summary [format "%-28s %d" "antenna diodes" $diodes]
puts $summary [format "%-28s %d" "antenna violations left" $antennas]
puts $summary [format "%-28s %s" "repaired at global route" [expr {$failing ? "yes" : "no"}]]
puts $summary [format "%-28s %d s" "runtime" [expr {[clock seconds] - $start}]]
puts $summary ""
puts $summary "before repair"
puts $summary [join $before "\n"]
puts $summary ""
puts $summary "after repair and antennas"
puts $summary [join [scene_slack_rows] "\n"]
close $summary
