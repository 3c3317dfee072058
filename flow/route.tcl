# ------------------------------------------------------------------
# route.tcl  Detailed routing, fill and the final database
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
set start [clock seconds]
load_stage groute
set ::clock_tree_built 1
source [file dirname [info script]]/scenes.tcl

set block      [ord::get_db_block]
set report_dir $flow_dir/reports
file mkdir $report_dir

set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# ==================================================================
# Detailed route
# ==================================================================

detailed_route \
    -bottom_routing_layer Metal1 \
    -top_routing_layer    Metal5 \
    -output_drc           $report_dir/route_drc.rpt \
    -verbose              1

# ==================================================================
# Fill
# ==================================================================

# Plain fill cells only: the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_placement -verbose

# ==================================================================
# Final database
# ==================================================================

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final

# ==================================================================
# Reports
# ==================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

foreach scene $scenes {
    report_checks -scenes $scene -path_delay max -group_path_count 3 -format full_clock_expanded > $report_dir/route_${scene}_setup.txt
    report_checks -scenes $scene -path_delay min -group_path_count 3 -format full_clock_expanded > $report_dir/route_${scene}_hold.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.txt
set antennas [check_antennas -report_file $report_dir/route_antennas.txt]
detailed_route -check_only -output_drc $report_dir/route_check.rpt -verbose 0
set file [open $report_dir/route_check.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file

set units [$block getDbUnitsPerMicron]
set wire  0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set wire [expr {$wire + [[$net getWire] getLength]}]
}

set summary [open $flow_dir/route_summary.txt w]
puts $summary [format "%-28s %.0f um" "signal wire" [expr {double($wire) / $units}]]
puts $summary [format "%-28s %s" "router violations" $violations]
puts $summary [format "%-28s %d" "antenna violations" $antennas]
puts $summary [format "%-28s %d s" "runtime" [expr {[clock seconds] - $start}]]
puts $summary ""
puts $summary "extracted, nominal rules"
puts $summary [join [scene_slack_rows] "\n"]
close $summary
