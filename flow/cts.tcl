# ------------------------------------------------------------------
# cts.tcl  Clock trees, capture branches and timing repair
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
set start [clock seconds]
load_stage $::env(CTS_START)
source [file dirname [info script]]/scenes.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

# ==================================================================
# Routing model
# ==================================================================

# The same layers and reserves as placement, for the wire estimates
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ==================================================================
# Clock muxes and capture registers at their pins
# ==================================================================

# Each test-clock mux is the root of its tree, so it stands in the row
# nearest its functional clock pin.
set core    [$block getCoreArea]
set row     [expr {round(3.78 * $units)}]
set muxes   {
    u_clk_mux_core core_clk
    u_clk_mux_rx0  rx_clk0
    u_clk_mux_rx1  rx_clk1
    u_clk_mux_rx2  rx_clk2
    u_clk_mux_rx3  rx_clk3
    u_clk_mux_tx   tx_clk
}
foreach {mux port} $muxes {
    set inst [$block findInst $mux.u_cell]
    set pin  [[$block findBTerm $port] getBBox]
    set x    [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
    if {[$pin yMin] > [$core yMax]} {
        set y [expr {[$core yMax] - $row}]
    } else {
        set y [$core yMin]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The receive capture registers move to the rows under their lane's pins
# and are legalized there.
foreach lane {0 1 2 3} {
    set pin [[$block findBTerm rx_clk$lane] getBBox]
    set x   [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y   [expr {[$core yMax] - $row}]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match u_lane_rx$lane.capture_data* $name] || [string match u_lane_rx$lane.capture_k* $name]} {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
}
detailed_placement
estimate_parasitics -placement

# ==================================================================
# Port buffers
# ==================================================================

# Placement buffers no input under case analysis, so a scan input can
# reach its first flop bare. Every input but a clock gets a buffer of its
# own here.
set clock_ports {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk scan_clk}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $name in $clock_ports || $net eq "NULL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} continue
    set buffer_name "input_[regsub -all {[][]} $name _]"
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name $buffer_name -net_name ${buffer_name}_net
    puts "ports: buffer added behind $name"
}
detailed_placement

# ==================================================================
# Clock trees
# ==================================================================

# Liberty's fanout limit of 8 binds the clock nets too. One skew bound
# serves every tree: the lane and transmit limit of 0.5 ns, less a
# reserve for routing, which is also inside the core clock's 0.6 ns.
# Non-default rules are left off, since Metal1 to Metal5 carry all
# signals here.
#
# The trees are not delayed to match each other, which keeps the lane
# and transmit trees short. The paths between roots that shift mode
# times on scan_clk get hold cells instead. The muxes keep their size.
set mux_cells {}
foreach {mux port} $muxes {
    lappend mux_cells $mux.u_cell
}
set_dont_touch $mux_cells
clock_tree_synthesis \
    -max_skew             0.45 \
    -sink_clustering_size 8 \
    -apply_ndr            none \
    -no_tree_balance \
    -no_gate_clones

# ==================================================================
# Receive capture branches
# ==================================================================

# The lane data is timed against the clock at the pin. The capture
# registers take their clock on a branch of their own at the pins: leaf
# buffers behind a chain of buffers from the mux, long enough to end the
# branch 0.3 ns ahead of the mean of the lane's tree. The registers then
# stay inside the lane's skew bound at every corner, and the hold left at
# the pins is repaired on the data, which has setup slack to spare.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Tree cells whose outputs no longer reach a sink are taken out, leaf
# first.
proc remove_idle_clock_cells {net_names} {
    global block
    while {[llength $net_names]} {
        set next {}
        foreach name [lsort -unique $net_names] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [llength [$net getBTerms]]} continue
            if {[llength [$net getITerms]] != 1} continue
            set driver [driver_of $net]
            if {$driver eq "" || ![string match clkbuf* [$driver getName]]} continue
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            lappend next [$input getName]
        }
        set net_names $next
    }
}

# Latest arrival of the rising clock edge at a pin, at the slow corner
proc clock_arrival {pin} {
    with_output_to_variable text {
        report_arrival -scene func_slow $pin
    }
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc is_capture {name} {
    return [expr {[string match *capture_data* $name] || [string match *capture_k* $name]}]
}

# Mean arrival of a lane's tree registers and of its capture registers
proc lane_means {lane} {
    set tree    {}
    set capture {}
    foreach pin [all_registers -clock rx_clk$lane -clock_pins] {
        if {[is_capture [get_full_name $pin]]} {
            lappend capture $pin
        } else {
            lappend tree $pin
        }
    }
    return [list [mean_arrival $tree] [mean_arrival $capture]]
}

set leaf_master  [$db findMaster sg13g2_buf_4]
set delay_master [$db findMaster sg13g2_buf_2]
set branch_cells {}
set leaves_of    [dict create]
foreach lane {0 1 2 3} {
    set root [[[$block findInst u_clk_mux_rx$lane.u_cell] findITerm X] getNet]
    set flops {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match u_lane_rx$lane.* $name] && [is_capture $name]} {
            lappend flops [list [lindex [$inst getLocation] 0] $inst]
        }
    }
    if {![llength $flops]} {
        error "lane $lane has no capture registers"
    }
    set flops  [lsort -integer -index 0 $flops]
    set groups [expr {([llength $flops] + 7) / 8}]
    set old_nets {}
    for {set group 0} {$group < $groups} {incr group} {
        set first [expr {$group * [llength $flops] / $groups}]
        set last  [expr {($group + 1) * [llength $flops] / $groups - 1}]
        set name  clkbuf_capture_rx${lane}_$group
        set buffer [odb::dbInst_create $block $leaf_master $name]
        set net    [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $root
        [$buffer findITerm X] connect $net
        set sum_x 0
        set sum_y 0
        foreach entry [lrange $flops $first $last] {
            set flop [lindex $entry 1]
            set clock_pin [$flop findITerm CLK]
            lappend old_nets [[$clock_pin getNet] getName]
            $clock_pin disconnect
            $clock_pin connect $net
            lassign [$flop getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [expr {$last - $first + 1}]
        $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $buffer setPlacementStatus PLACED
        lappend branch_cells $name
        dict lappend leaves_of $lane $buffer
    }
    remove_idle_clock_cells $old_nets
}
detailed_placement
estimate_parasitics -placement

# Chain length from the measured gap, at about 0.12 ns a stage
set stage_delay 0.12
set lead_time   0.3
set stages_of   [dict create]
foreach lane {0 1 2 3} {
    lassign [lane_means $lane] tree_mean capture_mean
    set stages [expr {max(0, round(($tree_mean - $lead_time - $capture_mean) / $stage_delay))}]

    set leaves [dict get $leaves_of $lane]
    lassign [[lindex $leaves 0] getLocation] x y
    set net [[[lindex $leaves 0] findITerm A] getNet]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set name   clkbuf_capture_rx${lane}_delay_$stage
        set buffer [odb::dbInst_create $block $delay_master $name]
        set next   [odb::dbNet_create $block ${name}_net]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $next
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend branch_cells $name
        set net $next
    }
    foreach leaf $leaves {
        set input [$leaf findITerm A]
        $input disconnect
        $input connect $net
    }
    dict set stages_of $lane $stages
}
detailed_placement
set_dont_touch $branch_cells

# ==================================================================
# Timing repair
# ==================================================================

# Port budgets follow the tree once the constraints are read again.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Hold into the SRAMs needs a margin of 0.1 ns to last to sign-off.
# Setup keeps 0.1 ns for the wires to come.
repair_timing -setup -setup_margin 0.1
repair_timing -hold  -hold_margin  0.1
detailed_placement
check_placement -verbose

# ==================================================================
# Reports
# ==================================================================

estimate_parasitics -placement
check_constraints
save_stage cts

set report_dir $flow_dir/reports
file mkdir $report_dir
foreach scene $scenes {
    report_checks -scenes $scene -path_delay max -group_path_count 3 -format full_clock_expanded > $report_dir/cts_${scene}_setup.txt
    report_checks -scenes $scene -path_delay min -group_path_count 3 -format full_clock_expanded > $report_dir/cts_${scene}_hold.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt

# Clock arrivals at the slow corner, capture branches included
set clock_rows {}
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk} {
    with_output_to_variable text {
        report_clock_latency -scenes func_slow -clocks $clock
    }
    regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> low high
    lappend clock_rows [format "%-10s latency %5.2f to %5.2f ns" $clock $low $high]
}
report_clock_latency -scenes func_slow > $report_dir/cts_latency.txt
report_clock_skew    -scenes func_slow > $report_dir/cts_skew.txt

# Capture branches against their lane's tree at the slow corner
set capture_rows {}
foreach lane {0 1 2 3} {
    lassign [lane_means $lane] tree_mean capture_mean
    lappend capture_rows [format "rx_clk%d    tree mean %5.2f ns  capture %5.2f ns  lead %5.2f ns  chain of %d" \
        $lane $tree_mean $capture_mean [expr {$tree_mean - $capture_mean}] [dict get $stages_of $lane]]
}

# Each SRAM against the registers that take its read data
set sram_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    set name [$inst getName]
    set period  [expr {[get_property [get_clocks core_clk] period] * 1e-9}]
    set write   [lindex [find_timing_paths -scenes func_slow -to [get_pins $name/A_ADDR*] -path_delay max] 0]
    set path    [lindex [find_timing_paths -scenes func_slow -from [get_cells $name] -path_delay max] 0]
    set launch  [expr {([$write target_clk_arrival] - $period) * 1e9}]
    set capture [expr {([$path target_clk_arrival] - $period) * 1e9}]
    lappend sram_rows [format "%-28s clock %5.2f ns  read register %5.2f ns  read slack %6.3f ns" \
        $name $launch $capture [expr {[$path slack] * 1e9}]]
}

set cells   0
set buffers 0
set area    0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    if {[string match clkbuf* [$inst getName]]} {
        incr buffers
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $units / $units}]
}
set core_area [expr {[$core dx] * double([$core dy]) / $units / $units}]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * double([$master getHeight]) / $units / $units}]
    }
}

set summary [open $flow_dir/cts_summary.txt w]
puts $summary [format "%-28s %d" "standard cells" $cells]
puts $summary [format "%-28s %d" "clock tree cells" $buffers]
puts $summary [format "%-28s %.1f%%" "utilization" [expr {100.0 * ($area + $macro_area) / $core_area}]]
puts $summary [format "%-28s %d s" "runtime" [expr {[clock seconds] - $start}]]
puts $summary ""
puts $summary [join [scene_slack_rows] "\n"]
puts $summary ""
puts $summary [join $clock_rows "\n"]
puts $summary ""
puts $summary [join $capture_rows "\n"]
puts $summary ""
puts $summary [join $sram_rows "\n"]
close $summary
