# ------------------------------------------------------------------
# setup.tcl  Views, parasitics and shared steps of every stage
# ------------------------------------------------------------------

set platform   $::env(PLATFORM_DIR)
set flow_dir   $::env(FLOW_DIR)
set sram       RM_IHPSG13_1P_512x64_c2_bm_bist
set constraint $::env(SDC_FILE)

# ==================================================================
# Timing views
# ==================================================================

# The SRAM view is the run-time copy with its output load limit mended.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $flow_dir/views/${sram}_slow_1p08V_125C.lib

# ==================================================================
# Design
# ==================================================================

# A stage starts from the synthesized netlist or from the database that
# the stage before it wrote.
proc load_stage {previous} {
    global platform flow_dir sram
    if {$previous eq ""} {
        read_lef $platform/lef/sg13g2_tech.lef
        read_lef $platform/lef/sg13g2_stdcell.lef
        read_lef $platform/lef/$sram.lef
        read_verilog $::env(NETLIST)
        link_design fsw
    } else {
        read_db $flow_dir/$previous.odb
    }

    # parasitics and cells
    source $platform/setRC.tcl
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
}

proc save_stage {name} {
    global flow_dir
    write_db  $flow_dir/$name.odb
    write_def $flow_dir/$name.def
    write_verilog $flow_dir/$name.v
}

# ==================================================================
# Constraints
# ==================================================================

# A query that finds nothing is an error here, because a constraint that
# matches nothing would otherwise pass with only a warning.
proc read_constraints {file} {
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
    set failed [catch {read_sdc $file} message]
    foreach query {get_ports get_pins get_cells get_nets get_clocks} {
        rename $query {}
        rename ::strict_$query $query
    }
    if {$failed} {
        error "constraints $file: $message"
    }
}

# An unconstrained endpoint, an unclocked register or an unbounded
# crossing stops the flow.
proc check_constraints {} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    }

    # Spare flops have their clock pins tied low until an ECO uses them.
    set lines {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s+spare_[^/]+/CLK$} $line]} {
            lappend lines $line
        }
    }
    set kept {}
    foreach line $lines next [lrange $lines 1 end] {
        if {[string match "Warning: There are * unclocked register/latch pins." $line] && ![regexp {^\s+\S} $next]} continue
        lappend kept $line
    }
    set text [join $kept "\n"]
    if {[string trim $text] ne ""} {
        puts $text
        error "check_setup found unconstrained or unclocked timing points"
    }

    # Every path between two clocks must be under a crossing bound.
    set open 0
    foreach launch [all_clocks] {
        foreach capture [all_clocks] {
            if {$launch eq $capture} continue
            foreach path [find_timing_paths -from $launch -to $capture -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
                if {[$path path_group_name] ne "path delay"} {
                    puts "unbounded crossing [get_name $launch] to [get_name $capture]: [get_full_name [$path pin]]"
                    incr open
                }
            }
        }
    }
    if {$open} {
        error "$open clock-domain crossings have no bound"
    }
}
