# ------------------------------------------------------------------
# eco_spares.tcl  Metal-only ECO on spare cells of a routed layout
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
set start [clock seconds]

read_db $::env(ECO_START)
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set ::clock_tree_built 1
source [file dirname [info script]]/scenes.tcl

set eco_dir    $::env(ECO_FLOW_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Connections, used spare flops and spares of the patch
source $::env(ECO_EDITS)

set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ==================================================================
# Edit helpers
# ==================================================================

set touched [dict create]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# Spare gates, ties and tie nets are dont_touch so that no repair step
# changes them. The mark is lifted for each edit and set again after it.
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    set marks [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    if {$old ne "NULL"} {
        lappend marks $old [$old isDoNotTouch]
        $old setDoNotTouch 0
    }
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    touch $old
    $iterm disconnect
    $iterm connect $net
    touch $net
    foreach {object mark} $marks {
        $object setDoNotTouch $mark
    }
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr count
        }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

proc sequential {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[regexp {^sg13g2_(s?df|dl[lh]|s?lgcp)} $master] || [$inst isBlock]}]
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# ==================================================================
# Start database
# ==================================================================

# The placement of every instance is recorded, so that the end of the
# stage can show that nothing was added, removed or moved.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach name $eco_spares {
    set inst [find_inst $name]
    if {![string match spare_* [$inst getName]]} {
        error "eco: $name is not a spare cell"
    }
}

global_route -start_incremental

# ==================================================================
# Spare connections
# ==================================================================

# Each listed pin leaves its net, a tie net for a spare's input, and
# joins its net in the patch. New nets carry the eco3_ prefix.
foreach connection $eco_connections {
    lassign $connection name pin kind net_name
    set inst [find_inst $name]
    set net [$block findNet $net_name]
    if {$kind eq "new" && $net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    if {$net eq "NULL"} {
        error "eco: no net $net_name"
    }
    connect $inst $pin $net
}

# ==================================================================
# Used spare flops on the clock, reset and scan enable
# ==================================================================

# A used spare flop joins the clock, reset and scan-enable nets of the
# register beside it in the patch: of the nets of the same tree with
# room under the fanout limit, the one with a pin nearest to it. For the
# reset and scan enable a net whose loads are all flops is taken first.
# The core_clk register tree has no flop leaf with room, since the tree
# builder gave every leaf 8 flops, the fanout limit. The spare flops then
# get a leaf of their own: a spare buffer, like the tree's leaf buffers,
# on the nearest net of the level above with room, so that they are
# clocked with the leaves round them.
set max_fanout 8
set pin_nets [dict create CLK {} RESET_B {} SCE {}]
foreach inst [$block getInsts] {
    if {![sequential $inst] || [string match spare_* [$inst getName]]} continue
    foreach pin {CLK RESET_B SCE} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict set pin_nets $pin [[$iterm getNet] getName] [$iterm getNet]
    }
}

set roots [dict create]
proc tree_root {net} {
    set path {}
    set root ""
    while {$root eq ""} {
        if {[dict exists $::roots [$net getName]]} {
            set root [dict get $::roots [$net getName]]
            break
        }
        lappend path [$net getName]
        if {[llength $path] > 200} {
            error "eco: no root above [lindex $path 0]"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            set root "port [$net getName]"
            break
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
            set root "[$inst getName]/[[$driver getMTerm] getName]"
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    foreach name $path {
        dict set ::roots $name $root
    }
    return $root
}

# 2 for a net of flops, 1 for one of tree buffers and flops, 0 else
proc leaf_rank {net} {
    set rank 2
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^sg13g2_(s?df|antennanp)} $master]} continue
        if {[regexp {^sg13g2_buf_[0-9]+$} $master]} {
            set rank 1
            continue
        }
        return 0
    }
    return $rank
}

# Nets driven by plain buffers, the tree levels above the leaves
set buffer_nets {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set net [[$inst findITerm X] getNet]
        if {$net ne "NULL"} {
            lappend buffer_nets $net
        }
    }
}

proc nearest_net {inst pin peer} {
    set root [tree_root [[$peer findITerm $pin] getNet]]
    set best ""
    foreach net [concat [dict values [dict get $::pin_nets $pin]] $::buffer_nets] {
        if {[tree_root $net] ne $root || [loads $net] >= $::max_fanout} continue
        set rank [leaf_rank $net]
        if {!$rank} continue
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {$other eq $inst} continue
            set gap [distance $other $inst]
            if {$best eq "" || $rank > $best_rank || ($rank == $best_rank && $gap < $best_distance)} {
                set best $net
                set best_rank $rank
                set best_distance $gap
            }
        }
    }
    if {$best eq ""} {
        error "eco: no $pin net with room near [$inst getName]"
    }
    set ::joined_rank $best_rank
    puts [format "eco: %s/%s finds %s (%s, %s), %.1f um from its nearest pin" [$inst getName] $pin [$best getName] $root \
        [expr {$best_rank == 2 ? "flops" : "tree buffers"}] [expr {double($best_distance) / $::units}]]
    return $best
}

set tree_sinks {}
set leaf_flops {}
foreach entry $eco_flops {
    lassign $entry name peer_name
    set flop [find_inst $name]
    set peer [find_inst $peer_name]
    foreach pin {CLK RESET_B SCE} {
        set net [nearest_net $flop $pin $peer]
        if {$pin eq "CLK" && $joined_rank < 2} {
            lappend leaf_flops $flop
            set leaf_parent $net
        } else {
            connect $flop $pin $net
        }
    }
    lappend tree_sinks $name
}

# The leaf buffer is the spare buffer that the patch kept beside the flops.
set tree_cells {}
if {[llength $leaf_flops]} {
    set sum_x 0
    set sum_y 0
    foreach flop $leaf_flops {
        lassign [$flop getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $leaf_flops]}]
    set centre_y [expr {$sum_y / [llength $leaf_flops]}]
    if {$eco_clock_buffer eq ""} {
        error "eco: no spare buffer kept for the clock leaf"
    }
    set buffer [find_inst $eco_clock_buffer]
    lassign [$buffer getLocation] x y
    set buffer_distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    set leaf [odb::dbNet_create $block eco3_clock_leaf]
    $leaf setSigType CLOCK
    connect $buffer A $leaf_parent
    connect $buffer X $leaf
    foreach flop $leaf_flops {
        connect $flop CLK $leaf
    }
    lappend eco_spares [$buffer getName]
    lappend tree_cells [$buffer getName]
    puts [format "eco: %s drives a clock leaf of %d spare flops from %s, %.1f um from their centre" [$buffer getName] \
        [llength $leaf_flops] [$leaf_parent getName] [expr {double($buffer_distance) / $units}]]
}

# Spares used, with cell and place as the start database has them
set file [open $eco_dir/spare_used.txt w]
puts $file "# spare cells that the ECO uses: instance, cell, place (um) before the ECO"
foreach name [lsort $eco_spares] {
    lassign [dict get $before $name] master x y
    puts $file [format "%s %s %.3f %.3f" $name $master [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
close $file

# ==================================================================
# Scan chain splice
# ==================================================================

# Each used spare flop goes between two flops that follow each other in
# a chain and share its clock net's root, the nearest such pair, so that
# the chain gains no change of clock root and no lockup latch. A
# synchronizer's first stage keeps its own successor.
set splices {}
foreach entry $eco_flops {
    set flop [find_inst [lindex $entry 0]]
    set root [tree_root [[$flop findITerm CLK] getNet]]
    set best ""
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]
                || [string match *stage1* [$inst getName]]} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || [tree_root $clock] ne $root} continue
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL" || [loads $net] >= $max_fanout} continue
        foreach iterm [$net getITerms] {
            set next [$iterm getInst]
            if {[[$iterm getMTerm] getName] ne "SCD" || [string match spare_* [$next getName]]} continue
            set next_clock [[$next findITerm CLK] getNet]
            if {$next_clock eq "NULL" || [tree_root $next_clock] ne $root} continue
            set gap [expr {[distance $inst $flop] + [distance $next $flop]}]
            if {$best eq "" || $gap < $best_distance} {
                set best [list $inst $next]
                set best_distance $gap
            }
        }
    }
    if {$best eq ""} {
        error "eco: no chain link on the clock of [$flop getName]"
    }
    lassign $best first last
    connect $flop SCD [[$first findITerm Q] getNet]
    connect $last SCD [[$flop findITerm Q] getNet]
    lappend splices [list [$flop getName] [$first getName] [$last getName]]
    puts [format "scan: %s between %s and %s, %.1f um of detour" [$flop getName] [$first getName] [$last getName] \
        [expr {double($best_distance) / $units}]]
}

# ==================================================================
# Routing
# ==================================================================

# The wires of every touched net are removed and routed again; the grid,
# the fill and every other wire stay.
set rerouted 0
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental

detailed_route \
    -bottom_routing_layer Metal1 \
    -top_routing_layer    Metal5 \
    -output_drc           $report_dir/eco_drc.rpt \
    -verbose              1

set antennas [check_antennas -report_file $report_dir/eco_antennas.txt]

# ==================================================================
# No cell added, removed or moved
# ==================================================================

set changed {}
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    incr count
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name]} {
        lappend changed "$name added"
    } elseif {[dict get $before $name] ne $now} {
        lappend changed "$name changed"
    }
}
if {$count != [dict size $before]} {
    lappend changed "[expr {[dict size $before] - $count}] cells removed"
}
if {[llength $changed]} {
    error "eco: cells changed: [join [lrange $changed 0 9] {, }]"
}

# ==================================================================
# ECO database
# ==================================================================

write_db      $eco_dir/final.odb
write_def     $eco_dir/final.def
write_verilog $eco_dir/final.v

# ==================================================================
# Reports
# ==================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set spare_pins [get_pins -of_objects [get_cells $eco_spares]]
foreach scene $scenes {
    report_checks -scenes $scene -path_delay max -group_path_count 3 -format full_clock_expanded > $report_dir/eco_${scene}_setup.txt
    report_checks -scenes $scene -path_delay min -group_path_count 3 -format full_clock_expanded > $report_dir/eco_${scene}_hold.txt
    report_checks -scenes $scene -path_delay max -through $spare_pins -group_path_count 5 \
        -format full_clock_expanded > $report_dir/eco_spares_${scene}_setup.txt
    report_checks -scenes $scene -path_delay min -through $spare_pins -group_path_count 5 \
        -format full_clock_expanded > $report_dir/eco_spares_${scene}_hold.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.txt
detailed_route -check_only -output_drc $report_dir/eco_check.rpt -verbose 0
set file [open $report_dir/eco_check.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file

set summary [open $eco_dir/eco_summary.txt w]
puts $summary [format "%-28s %d" "cells added" 0]
puts $summary [format "%-28s %d" "spares used" [llength $eco_spares]]
puts $summary [format "%-28s %d" "clock tree sinks added" [llength $tree_sinks]]
puts $summary [format "%-28s %s" "clock tree cells added" [expr {[llength $tree_cells] ? [join $tree_cells {, }] : "none"}]]
puts $summary [format "%-28s %d" "nets with new wires" $rerouted]
foreach splice $splices {
    lassign $splice flop first last
    puts $summary [format "%-28s %s between %s and %s" "scan splice" $flop $first $last]
}
puts $summary [format "%-28s %s" "router violations" $violations]
puts $summary [format "%-28s %d" "antenna violations" $antennas]
puts $summary [format "%-28s %d s" "runtime" [expr {[clock seconds] - $start}]]
puts $summary ""
puts $summary "extracted, nominal rules"
puts $summary [join [scene_slack_rows] "\n"]
close $summary
