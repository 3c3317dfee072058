# ------------------------------------------------------------------
# scan.tcl  Scan chains stitched by location and clock root
# ------------------------------------------------------------------

set block  [ord::get_db_block]
set db     [ord::get_db]
set units  [$block getDbUnitsPerMicron]
set chains 8

# ==================================================================
# Flops by clock root
# ==================================================================

# A flop belongs to the clock root that reaches it. Within a root the
# flops are taken in a serpentine through 50 um bands, which keeps the
# chain wires short.
set roots  {rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk core_clk}
set stripe [expr {50 * $units}]

# A synchronizer's first stage is followed in its chain by its own second
# stage, so that its output reaches one flop of its own clock and nothing
# else: no lockup latch and no other flop may load it.
proc pair_synchronizers {flops} {
    set by_name [dict create]
    foreach flop $flops {
        dict set by_name [[lindex $flop 2] getName] $flop
    }
    set taken  [dict create]
    set result {}
    foreach flop $flops {
        set name [[lindex $flop 2] getName]
        if {[dict exists $taken $name]} continue
        if {[string match *stage2* $name] && [dict exists $by_name [string map {stage2 stage1} $name]]} continue
        lappend result $flop
        dict set taken $name 1
        set second [string map {stage1 stage2} $name]
        if {[string match *stage1* $name] && [dict exists $by_name $second]} {
            lappend result [dict get $by_name $second]
            dict set taken $second 1
        }
    }
    return $result
}

foreach root $roots {
    set flops {}
    foreach cell [all_registers -clock $root -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set band [expr {$y / $stripe}]
        set key  [expr {$band % 2 ? -$x : $x}]
        lappend flops [list $band $key $inst $root]
    }
    set domain($root) [pair_synchronizers [lsort -integer -index 1 [lsort -integer -index 0 $flops]]]
    puts "scan: $root has [llength $flops] flops"
}

# ==================================================================
# Chains
# ==================================================================

# Each chain takes an equal share of the lane and transmit flops, in root
# order, and then an equal share of the core flops. Every chain therefore
# ends on a core flop, and scan_out is timed against core_clk in
# functional mode. A core share never ends on a synchronizer's first
# stage.
set other {}
foreach root [lrange $roots 0 end-1] {
    lappend other {*}$domain($root)
}
set core $domain(core_clk)

# A share never ends between a first stage and its second stage.
proc boundary {items chain chains} {
    set index [expr {$chain * [llength $items] / $chains}]
    if {$index > 0 && $index < [llength $items] && [string match *stage1* [[lindex $items [expr {$index - 1}] 2] getName]]} {
        incr index
    }
    return $index
}

proc share {items chain chains} {
    set first [boundary $items $chain $chains]
    set last  [expr {[boundary $items [expr {$chain + 1}] $chains] - 1}]
    return [lrange $items $first $last]
}

set members_of {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set tail [share $core $chain $chains]
    set last [llength $tail]
    while {$last > 0 && [string match *stage1* [[lindex $tail [expr {$last - 1}] 2] getName]]} {
        incr last -1
    }
    if {$last == 0} {
        error "scan: chain $chain has no core flop to end on"
    }
    set tail [concat [lrange $tail 0 [expr {$last - 2}]] [lrange $tail $last end] [lrange $tail [expr {$last - 1}] [expr {$last - 1}]]]
    lappend members_of [concat [share $other $chain $chains] $tail]
}

set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master   [$db findMaster sg13g2_tiehi]

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# A lockup latch, open while the launching clock is low, holds the data
# for half a cycle where a chain passes from one clock root to another.
proc lockup_latch {from to chain index} {
    global block latch_master tie_master
    set name "scan_lockup_${chain}_$index"
    set latch [odb::dbInst_create $block $latch_master $name]
    set tie   [odb::dbInst_create $block $tie_master "${name}_tie"]
    lassign [$to getLocation] x y
    foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    connect_pin $latch RESET_B [output_net $tie L_HI]
    connect_pin $latch GATE_N  [[$from findITerm CLK] getNet]
    connect_pin $latch D       [output_net $from Q]
    return [output_net $latch Q]
}

set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $members_of $chain]
    set data [port_net "scan_in\[$chain\]"]
    set previous {}
    foreach member $members {
        lassign $member band key inst root
        if {$previous ne "" && [lindex $previous 3] ne $root} {
            set data [lockup_latch [lindex $previous 2] $inst $chain [incr latches]]
        }
        connect_pin $inst SCD $data
        set data [output_net $inst Q]
        set previous $member
    }

    # The scan output takes over from the constant the RTL left on it.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $data
    if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
        set driver [[lindex [$old getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
    }
    puts "scan: chain $chain has [llength $members] flops"
}
puts "scan: $latches lockup latches"
