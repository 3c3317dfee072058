# ------------------------------------------------------------------
# eco.tcl  Functional ECO on a routed release database
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
set start [clock seconds]

# The start database is the routed one of the release before, which
# need not lie in the folder of the views.
read_db $::env(ECO_START)
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set ::clock_tree_built 1
source [file dirname [info script]]/scenes.tcl

set eco_dir    $::env(ECO_FLOW_DIR)
set prefix     $::env(ECO_PREFIX)
set report_dir $eco_dir/reports
file mkdir $report_dir

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Cells, connections and seed places of the changed cones
source $::env(ECO_CONE)

set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ==================================================================
# Edit helpers
# ==================================================================

# Nets whose pins change lose their wires before routing.
set touched [dict create]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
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

# ==================================================================
# Start of the edit
# ==================================================================

# The fill goes now, so that the new cells find free sites, and each
# filler comes back later unless a new cell stands on it.
set fillers {}
set statuses [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    } else {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
    }
}
remove_fillers

global_route -start_incremental

# ==================================================================
# Cone cells
# ==================================================================

set added {}
set added_names [dict create]
foreach cell $eco_cells {
    lassign $cell name master x y
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
    dict set added_names $name 1
}

# Inputs that the cone shares with the layout, register outputs and the
# outputs of reused gates, connect to the net of that existing pin.
set existing_nets {}
foreach connection $eco_pins {
    lassign $connection name pin kind target target_pin
    if {$kind eq "existing"} {
        set net [pin_net [find_inst $target] $target_pin]
        lappend existing_nets $net
    } else {
        set net [eco_net $target]
    }
    connect [find_inst $name] $pin $net
}

# ==================================================================
# Changed registers
# ==================================================================

# Each changed pin takes its signal from the new cone, and the gates
# that fed it alone are swept.
set removed {}
set dead {}
foreach change $eco_data {
    lassign $change name pin kind target target_pin
    set inst [find_inst $name]
    lappend dead [[[$inst findITerm $pin] getNet] getName]
    if {$kind eq "existing"} {
        set net [pin_net [find_inst $target] $target_pin]
    } else {
        set net [eco_net $target]
    }
    connect $inst $pin $net
}

while {[llength $dead]} {
    set net  [$block findNet [lindex $dead end]]
    set dead [lrange $dead 0 end-1]
    if {$net eq "NULL" || [loads $net]} continue
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [sequential $driver]} continue
    set used 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]]} {
            set used 1
        }
    }
    if {$used} continue
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
            touch $input
            lappend dead [$input getName]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $driver} {
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
puts "eco: [llength $added] cone cells added, [llength $removed] gates swept"

# ==================================================================
# Fanout of existing nets
# ==================================================================

# The Liberty fanout limit is 8. Where the cone's loads take an existing
# net past it, they move behind a buffer of their own, which leaves the
# existing loads and their wires as they were.
set max_fanout 8
set buffers 0
foreach net [lsort -unique $existing_nets] {
  # A net with more than 64 cone loads takes a second level of buffers
  # in a further pass, with the first buffers as its cone loads.
  while {[loads $net] > $max_fanout} {
    set cone {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $added_names [[$iterm getInst] getName]]} {
            lappend cone $iterm
        }
    }

    # The cone loads go behind buffers of eight loads at most, and where
    # the net would then still pass the limit, its existing loads nearest
    # the cone follow them.
    set sum_x 0
    set sum_y 0
    foreach iterm $cone {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set center_x [expr {$sum_x / [llength $cone]}]
    set center_y [expr {$sum_y / [llength $cone]}]
    set nearest {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [lsearch -exact $cone $iterm] >= 0} continue
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend nearest [list [expr {abs($x - $center_x) + abs($y - $center_y)}] $iterm]
    }
    if {![llength $cone]} {
        error "eco: [$net getName] has [loads $net] loads, none of them new"
    }
    set staying [expr {[loads $net] - [llength $cone]}]
    set group_count [expr {([llength $cone] + $max_fanout - 1) / $max_fanout}]
    while {1} {
        set extra [expr {min([llength $nearest], max(0, $staying + $group_count - $max_fanout))}]
        if {[llength $cone] + $extra <= $max_fanout * $group_count} break
        incr group_count
    }
    set moved $cone
    foreach item [lrange [lsort -integer -index 0 $nearest] 0 [expr {$extra - 1}]] {
        lappend moved [lindex $item 1]
    }
    if {$group_count > 1} {
        set by_x {}
        foreach iterm $moved {
            lappend by_x [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
        }
        set moved {}
        foreach item [lsort -integer -index 0 $by_x] {
            lappend moved [lindex $item 1]
        }
    }
    set size [expr {([llength $moved] + $group_count - 1) / $group_count}]
    set groups {}
    for {set first 0} {$first < [llength $moved]} {incr first $size} {
        lappend groups [lrange $moved $first [expr {$first + $size - 1}]]
    }

    foreach moved $groups {
        set name "${prefix}fanout_buffer_[incr buffers]"
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name]
        set output [odb::dbNet_create $block "${prefix}fanout_$buffers"]
        set sum_x 0
        set sum_y 0
        foreach iterm $moved {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set center_x [expr {$sum_x / [llength $moved]}]
        set center_y [expr {$sum_y / [llength $moved]}]
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $output
        }
        $buffer setLocation $center_x $center_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        lappend added $buffer
        dict set added_names $name 1
        puts "eco: [llength $moved] loads of [$net getName] behind $name"
    }
  }
}

# Moved loads can take a new net past the limit, where the layout had
# split the old net behind buffers. The loads then go behind buffers of
# their own, eight neighbours each.
foreach inst [lrange $added 0 end] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [loads $net] <= $max_fanout} continue
        set moved {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                lassign [[$load getInst] getLocation] x y
                lappend moved [list $x $y $load]
            }
        }
        set moved [lsort -integer -index 0 $moved]
        for {set first 0} {$first < [llength $moved]} {incr first $max_fanout} {
            set group [lrange $moved $first [expr {$first + $max_fanout - 1}]]
            set name "${prefix}fanout_buffer_[incr buffers]"
            set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] $name]
            set output [odb::dbNet_create $block "${prefix}fanout_$buffers"]
            set sum_x 0
            set sum_y 0
            foreach entry $group {
                lassign $entry x y load
                incr sum_x $x
                incr sum_y $y
                $load disconnect
                $load connect $output
            }
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            lappend added $buffer
            dict set added_names $name 1
            touch $net
            touch $output
        }
        puts "eco: [llength $moved] loads of [$net getName] behind [expr {([llength $moved] + $max_fanout - 1) / $max_fanout}] buffers"
    }
}

# ==================================================================
# New flops on the clock, reset and scan enable
# ==================================================================

# A new flop joins a net of the same tree as its peers, the existing
# flops that synthesis gave the same clock, reset or scan enable net: a
# net is of that tree when the plain buffers above it lead to the same
# root (a clock mux or gate, a reset synchronizer, a port). Of those nets
# with room under the fanout limit, it joins the one with a pin nearest
# to it, so that its wire stays short. The peer's own net may lie far
# from the seed of the new flop: in the first version of this rule it
# did, and a clock leaf and a reset net each gained a wire of about
# 450 um. No buffer is added to any tree.
set eco_units {}
foreach name $eco_new_flops {
    lappend eco_units [lindex [split $name .] 0]
}
set eco_units [lsort -unique $eco_units]

set unit_flops [dict create]
set pin_nets [dict create CLK {} RESET_B {} SCE {}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $added_names $name] || ![sequential $inst]} continue
    set unit [lindex [split $name .] 0]
    if {$unit in $eco_units && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict lappend unit_flops $unit $inst
    }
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

# A net of the tree that also drives tree buffers or clock gates is
# clocked earlier than the leaves of flops. A new flop on it would skew
# against its scan neighbours (0.30 ns and a hold miss of 33 ps in the
# first ECO 2 run, on a clock net of the SRAM queues' gates), so with
# ECO_JOIN = leaves it joins only nets whose loads are flops. ECO 1 keeps
# the rule that it was released with (ECO_JOIN = nearest).
proc flop_leaf {net} {
    if {$::env(ECO_JOIN) ne "leaves"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} continue
        if {![regexp {^sg13g2_(s?df|antennanp)} [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

proc nearest_net {inst pin peers} {
    set peer_roots [dict create]
    foreach other $peers {
        set net [[$other findITerm $pin] getNet]
        if {$net ne "NULL"} {
            dict set peer_roots [tree_root $net] 1
        }
    }
    if {![dict size $peer_roots]} {
        error "eco: no $pin net among the peers of [$inst getName]"
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    dict for {name net} [dict get $::pin_nets $pin] {
        if {![dict exists $peer_roots [tree_root $net]] || [loads $net] >= $::max_fanout || ![flop_leaf $net]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lassign [[$iterm getInst] getLocation] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco: no $pin net with room near [$inst getName]"
    }
    puts [format "eco: %s/%s joins %s, %.1f um from its nearest pin" [$inst getName] $pin \
        [$best getName] [expr {double($best_distance) / $::units}]]
    return $best
}

set new_flops {}
foreach name $eco_new_flops {
    lappend new_flops [find_inst $name]
}
foreach peer $eco_peers {
    lassign $peer name pin others
    set peers {}
    foreach other $others {
        lappend peers [find_inst $other]
    }
    set flop [find_inst $name]
    connect $flop $pin [nearest_net $flop $pin $peers]
}
foreach flop $new_flops {
    connect $flop SCE [nearest_net $flop SCE [dict get $unit_flops [lindex [split [$flop getName] .] 0]]]
}

# ==================================================================
# Scan chain splice
# ==================================================================

# The new flops of each unit go between two of its own flops that follow
# each other in a chain. Lane alignment and the transmitter run on
# core_clk alone, so both neighbours are core_clk flops and the chain
# gains no change of clock root and no lockup latch. A synchronizer's
# first stage keeps its own second stage as successor.
set splices {}
foreach unit $eco_units {
    set flops {}
    set sum_x 0
    set sum_y 0
    foreach flop $new_flops {
        if {[string match $unit.* [$flop getName]]} {
            lappend flops $flop
            lassign [$flop getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
    }
    if {![llength $flops]} continue
    set centre_x [expr {$sum_x / [llength $flops]}]
    set centre_y [expr {$sum_y / [llength $flops]}]

    set best ""
    foreach inst [dict get $unit_flops $unit] {
        if {[string match *stage1* [$inst getName]]} continue
        set net [[$inst findITerm Q] getNet]
        foreach iterm [$net getITerms] {
            set next [$iterm getInst]
            if {[[$iterm getMTerm] getName] ne "SCD" || ![string match $unit.* [$next getName]]
                    || [dict exists $added_names [$next getName]]} continue
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $inst $next]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco: no chain link between two $unit flops"
    }
    lassign $best first last

    # nearest flop first
    set data [pin_net $first Q]
    set from $first
    set left $flops
    while {[llength $left]} {
        lassign [$from getLocation] fx fy
        set pick [lindex $left 0]
        foreach flop $left {
            lassign [$flop getLocation] x y
            lassign [$pick getLocation] px py
            if {abs($x - $fx) + abs($y - $fy) < abs($px - $fx) + abs($py - $fy)} {
                set pick $flop
            }
        }
        connect $pick SCD $data
        set data [pin_net $pick Q]
        set from $pick
        set left [lsearch -all -inline -not -exact $left $pick]
    }
    connect $last SCD $data
    lappend splices [list [$first getName] [$last getName] [llength $flops]]
    puts "scan: [llength $flops] flops between [$first getName] and [$last getName]"
}

# ==================================================================
# Placement
# ==================================================================

# Every existing cell is locked, so that only the new cells move to
# legal sites beside their seeds.
foreach inst [$block getInsts] {
    if {![dict exists $added_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
set seeds [dict create]
foreach inst $added {
    dict set seeds [$inst getName] [$inst getLocation]
}
detailed_placement

# A patch that copies long cones onto existing nets is repaired for slew,
# load and setup on its own cells and nets, with every existing cell held
# as it is. The cells that repair adds join the new ones.
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "1"} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
        if {![dict exists $added_names [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    # Repair runs on one thread, so that its result does not depend on the
    # thread count of the run.
    set threads [thread_count]
    set_thread_count 1
    estimate_parasitics -placement
    repair_design
    repair_timing -setup -setup_margin 0.1
    set_thread_count $threads
    set kept $added_names
    set added {}
    set added_names [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        $inst setDoNotTouch 0
        if {[dict exists $kept $name] || ![dict exists $before $name]} {
            lappend added $inst
            dict set added_names $name 1
            if {![dict exists $seeds $name]} {
                dict set seeds $name [$inst getLocation]
            }
            foreach iterm [$inst getITerms] {
                touch [$iterm getNet]
            }
        }
    }
    detailed_placement
}

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
        $inst setPlacementStatus [dict get $statuses $name]
    }
}
check_placement -verbose

set displacement 0
foreach inst $added {
    lassign [dict get $seeds [$inst getName]] sx sy
    lassign [$inst getLocation] x y
    set displacement [expr {max($displacement, abs($x - $sx) + abs($y - $sy))}]
}
puts "eco: largest move from a seed [expr {double($displacement) / $units}] um"

# ==================================================================
# Routing
# ==================================================================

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

# Rerouted long nets can break antenna rules again.
set antennas [check_antennas -report_file $report_dir/eco_antennas.txt]
if {$antennas} {
    unset_dont_use sg13g2_antennanp
    repair_antennas sg13g2_antennanp -ratio_margin 30
    set_dont_use sg13g2_antennanp
    detailed_placement
    detailed_route \
        -bottom_routing_layer Metal1 \
        -top_routing_layer    Metal5 \
        -output_drc           $report_dir/eco_drc.rpt \
        -verbose              1
    set antennas [check_antennas -report_file $report_dir/eco_antennas.txt]
}

# ==================================================================
# Fill
# ==================================================================

# The old fillers come back where no new cell stands, and the gaps left
# beside the new cells take new ones.
set new_boxes [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $statuses [$inst getName]]} {
        set box [$inst getBBox]
        dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set restored 0
set dropped  0
foreach filler $fillers {
    lassign $filler name master x y orient
    set width [[$db findMaster $master] getWidth]
    set free 1
    if {[dict exists $new_boxes $y]} {
        foreach span [dict get $new_boxes $y] {
            lassign $span low high
            if {$x < $high && $x + $width > $low} {
                set free 0
                break
            }
        }
    }
    if {!$free} {
        incr dropped
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix $::env(ECO_FILLER_PREFIX) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
puts "fill: $restored fillers back, $dropped under new cells"

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_placement -verbose

# ==================================================================
# ECO database
# ==================================================================

# Written before extraction, which drops the router's patches
write_db      $eco_dir/final.odb
write_def     $eco_dir/final.def
write_verilog $eco_dir/final.v

set file [open $eco_dir/removed.txt w]
puts $file [join [lsort $removed] "\n"]
close $file

# ==================================================================
# Reports
# ==================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

foreach scene $scenes {
    report_checks -scenes $scene -path_delay max -group_path_count 3 -format full_clock_expanded > $report_dir/eco_${scene}_setup.txt
    report_checks -scenes $scene -path_delay min -group_path_count 3 -format full_clock_expanded > $report_dir/eco_${scene}_hold.txt
}
report_checks -path_delay max -through [get_pins -of_objects [get_cells ${prefix}*]] -group_path_count 5 \
    -format full_clock_expanded > $report_dir/eco_cone_setup.txt
report_checks -path_delay min -through [get_pins -of_objects [get_cells ${prefix}*]] -group_path_count 5 \
    -format full_clock_expanded > $report_dir/eco_cone_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.txt
detailed_route -check_only -output_drc $report_dir/eco_check.rpt -verbose 0
set file [open $report_dir/eco_check.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file

set flops 0
foreach inst $added {
    if {[sequential $inst]} {
        incr flops
    }
}

set summary [open $eco_dir/eco_summary.txt w]
puts $summary [format "%-28s %d: %d flops, %d fanout buffers" "cells added" [llength $added] $flops $buffers]
puts $summary [format "%-28s %d" "cone gates reused" $eco_reused]
puts $summary [format "%-28s %d" "gates swept" [llength $removed]]
puts $summary [format "%-28s %d" "fillers under new cells" $dropped]
puts $summary [format "%-28s %d" "nets with new wires" $rerouted]
puts $summary [format "%-28s %.2f um" "largest move from a seed" [expr {double($displacement) / $units}]]
foreach splice $splices {
    lassign $splice first last count
    puts $summary [format "%-28s %d flops between %s and %s" "scan splice" $count $first $last]
}
puts $summary [format "%-28s %s" "router violations" $violations]
puts $summary [format "%-28s %d" "antenna violations" $antennas]
puts $summary [format "%-28s %d s" "runtime" [expr {[clock seconds] - $start}]]
puts $summary ""
puts $summary "extracted, nominal rules"
puts $summary [join [scene_slack_rows] "\n"]
close $summary
