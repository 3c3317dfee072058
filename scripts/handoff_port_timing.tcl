# ------------------------------------------------------------------
# handoff_port_timing.tcl  Port timing of the routed netlist
# ------------------------------------------------------------------

set handoff_dir $::env(HANDOFF_DIR)
set platform    $::env(PLATFORM_DIR)
set flow_dir    $::env(FLOW_DIR)
set corner      $::env(HANDOFF_CORNER)
set mode        $::env(HANDOFF_MODE)
set figures     $::env(FIGURES)
set sram        RM_IHPSG13_1P_512x64_c2_bm_bist

# ==================================================================
# Views of the corner
# ==================================================================

set sram_corners {
    slow_1p08V_125C  slow_1p08V_125C
    typ_1p20V_25C    typ_1p20V_25C
    fast_1p32V_m40C  fast_1p32V_m55C
}
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $flow_dir/views/${sram}_[dict get $sram_corners $corner].lib
read_verilog $handoff_dir/fsw.v
link_design fsw

set parasitics $handoff_dir/fsw_$corner.spef
read_spef $parasitics

# ==================================================================
# Constraints
# ==================================================================

# The hand-off SDC as it stands, without its input driving cells, as the
# timing model was written. A query that finds nothing is an error.
proc set_driving_cell {args} {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query ::strict_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::strict_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}
set ::clock_tree_built 1
read_sdc $handoff_dir/$mode.sdc
read_spef $parasitics
set_operating_conditions -analysis_type on_chip_variation

# ==================================================================
# Port figures
# ==================================================================

# Each figure is what a model arc must hold for the same slack at the
# port, counted from the clock edge at its pin: setup and hold from the
# data and capture clock delays and the register's own check, clock to
# output as the arrival at the port.
proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

set roles {setup setup hold hold {output setup} output_max {output hold} output_min}
set file [open $figures w]
puts $file "# port clock figure ns slack_ns, $corner, mode $mode"
set count 0
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
    } elseif {$direction eq "output"} {
        set ends [find_timing_paths -to $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
    } else {
        continue
    }
    foreach end $ends {
        if {[$end is_path_delay] || [$end target_clk] eq "NULL" || ![dict exists $roles [$end check_role]]} continue
        set figure [dict get $roles [$end check_role]]
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        switch $figure {
            setup      { set value [expr {$data - [$end target_clk_delay] + [$end margin]}] }
            hold       { set value [expr {[$end target_clk_delay] + [$end margin] - $data}] }
            default    { set value [$end data_arrival_time] }
        }
        puts $file "[get_full_name $port] [get_name [$end target_clk]] $figure [ns $value] [ns [$end slack]]"
        incr count
    }
}

# Insertion delay of each clock from its pin to the earliest and latest
# register, as the model's clock tree path arcs give it
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_full_name [lindex [$clock sources] 0]]
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 6
    set text [sta::redirect_string_end]
    set early {}
    set late {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> low high]} {
            lappend early $low
            lappend late $high
        }
    }
    if {[llength $early] != 2} {
        error "no rise and fall latency of $name in report_clock_latency"
    }
    puts $file "$port $port clock_tree_min [format %.4f [tcl::mathfunc::min {*}$early]] nan"
    puts $file "$port $port clock_tree_max [format %.4f [tcl::mathfunc::max {*}$late]] nan"
    incr count 2
}

# The local and scan budgets count from the mean clock arrival at the
# registers, which a chip-level SDC must add to them.
foreach clock [all_clocks] {
    puts $file "# mean_arrival [get_name $clock] [format %.4f [mean_clock_arrival [get_name $clock]]]"
}
close $file
puts "port figures: $count in $figures"
