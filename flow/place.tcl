# ------------------------------------------------------------------
# place.tcl  Timing-driven placement, scan stitching and repair
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
set start [clock seconds]
load_stage pdn
read_constraints $constraint

# ==================================================================
# Routing model
# ==================================================================

# Crowding Metal2 slows detailed routing most on this kit, so the
# placer and the global router see less of the lower layers.
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ==================================================================
# Global placement
# ==================================================================

global_placement -timing_driven -density 0.60

# ==================================================================
# SRAM output registers
# ==================================================================

# Each SRAM output is captured by a register with no logic between, and
# the read takes most of the cycle, so that register moves to the pin row
# just outside the halo. Detailed placement legalizes it there.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo  [expr {21 * $units}]
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        foreach sink [[$iterm getNet] getITerms] {
            if {[[$sink getMTerm] getName] ne "D"} continue
            set flop [$sink getInst]
            set height [[$flop getMaster] getHeight]
            if {[$inst getOrient] eq "MX"} {
                set y [expr {[$box yMax] + $halo}]
            } else {
                set y [expr {[$box yMin] - $halo - $height}]
            }
            set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$flop getMaster] getWidth] / 2}]
            $flop setLocation $x $y
            incr moved
        }
    }
}
puts "sram: $moved output registers moved to the pin rows"

# ==================================================================
# Scan chains
# ==================================================================

source [file dirname [info script]]/scan.tcl

# The lockup latches are new, so the constraints are read again to bound
# their paths.
read_constraints $constraint

# ==================================================================
# Repair and legalization
# ==================================================================

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
check_placement -verbose

# ==================================================================
# Reports
# ==================================================================

estimate_parasitics -placement
check_constraints
save_stage place

set report_dir $flow_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $report_dir/place_setup.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $report_dir/place_hold.txt
report_wns > $report_dir/place_wns.txt
report_tns > $report_dir/place_tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

# worst and total negative slack by path group (capture clock)
set worst {}
set total {}
foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    dict set worst [$path path_group_name] [$path slack]
}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set group [$path path_group_name]
    set sum [expr {[dict exists $total $group] ? [dict get $total $group] : 0.0}]
    dict set total $group [expr {$sum + [$path slack]}]
}

set cells    0
set buffers  0
set area     0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    incr cells
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
        incr buffers
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $units / $units}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $units / $units}]

set summary [open $flow_dir/place_summary.txt w]
puts $summary [format "%-28s %d" "instances" $cells]
puts $summary [format "%-28s %d" "buffers and inverters" $buffers]
puts $summary [format "%-28s %.1f%%" "utilization" [expr {100.0 * $area / $core_area}]]
puts $summary [format "%-28s %d s" "runtime" [expr {[clock seconds] - $start}]]
foreach group [lsort [dict keys $worst]] {
    set tns [expr {[dict exists $total $group] ? [dict get $total $group] : 0.0}]
    puts $summary [format "%-28s WNS %8.3f ns  TNS %10.3f ns" $group \
        [expr {[dict get $worst $group] * 1e9}] [expr {$tns * 1e9}]]
}
close $summary
