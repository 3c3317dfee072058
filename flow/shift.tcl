# ------------------------------------------------------------------
# shift.tcl  Scan-mode constraints and timing on the placed design
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage place
read_constraints constraints/shift.sdc
check_constraints

# ==================================================================
# Reports
# ==================================================================

estimate_parasitics -placement
set report_dir $flow_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $report_dir/shift_setup.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $report_dir/shift_hold.txt

set summary [open $flow_dir/shift_summary.txt w]
foreach delay {max min} check {setup hold} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        puts $summary [format "%-12s %-6s WNS %8.3f ns" [$path path_group_name] $check [expr {[$path slack] * 1e9}]]
    }
}
close $summary
