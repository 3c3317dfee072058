# ------------------------------------------------------------------
# check_floorplan.tcl  Floorplan, scan and layer targets of a placement
# ------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set sram     RM_IHPSG13_1P_512x64_c2_bm_bist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failed 0
set passed 0

proc verdict {ok target detail} {
    global failed passed
    if {$ok} {
        incr passed
        puts "PASS  $target: $detail"
    } else {
        incr failed
        puts "FAIL  $target: $detail"
    }
}

proc um {value} {
    global units
    return [format %.2f [expr {double($value) / $units}]]
}

proc area_of {master} {
    global units
    expr {double([$master getWidth]) * [$master getHeight] / $units / $units}
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        lappend srams $inst
    }
}

# ==================================================================
# Utilization
# ==================================================================

# The starting utilization is that of the synthesized netlist (cells and
# SRAMs) over this core, and must be 52% within one point.
set target    52.0
set tolerance 1.0
set db [ord::get_db]
set start_area 0.0
set netlist [open $::env(CHECK_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+(\w+)\s+\S+\s*\($} $line -> name]} {
        set master [$db findMaster $name]
        if {$master ne "NULL"} {
            set start_area [expr {$start_area + [area_of $master]}]
        }
    }
}
close $netlist
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set start [expr {100.0 * $start_area / $core_area}]
verdict [expr {abs($start - $target) <= $tolerance}] "starting utilization" \
    [format "%.1f%% (target %.0f%% +/- %.0f)" $start $target $tolerance]

set placed_area 0.0
foreach inst [$block getInsts] {
    set placed_area [expr {$placed_area + [area_of [$inst getMaster]]}]
}
puts [format "INFO  placed utilization: %.1f%%" [expr {100.0 * $placed_area / $core_area}]]

# ==================================================================
# SRAM strips
# ==================================================================

# pattern, strip, slot from the west, orientation (pins north = MX)
set expected {
    {*u_link_a*u_replay* north 0 R0}
    {*u_queue_a*u_bank0* north 1 R0}
    {*u_queue_b*u_bank0* north 2 R0}
    {*u_link_b*u_replay* north 3 R0}
    {*u_queue_a*u_bank1* south 0 MX}
    {*u_queue_l*u_bank0* south 1 MX}
    {*u_queue_l*u_bank1* south 2 MX}
    {*u_queue_b*u_bank1* south 3 MX}
}
verdict [expr {[llength $srams] == 8}] "SRAM count" "[llength $srams] of 8"

set ok 1
set detail {}
foreach entry $expected {
    lassign $entry pattern strip slot orientation
    set found {}
    foreach inst $srams {
        if {[string match $pattern [$inst getName]]} {
            set found $inst
        }
    }
    if {$found eq ""} {
        set ok 0
        lappend detail "$pattern missing"
        continue
    }
    set sram_of($strip,$slot) $found
    if {[$found getOrient] ne $orientation} {
        set ok 0
        lappend detail "[$found getName] orientation [$found getOrient], expected $orientation"
    }
}
verdict $ok "SRAM orientation" [expr {$ok ? "north strip R0, south strip MX, pins toward the logic" : [join $detail "; "]}]

set ok 1
set detail {}
foreach strip {north south} {
    for {set slot 0} {$slot < 4} {incr slot} {
        if {![info exists sram_of($strip,$slot)]} {
            set ok 0
            continue
        }
        set box [$sram_of($strip,$slot) getBBox]
        if {$slot > 0 && [info exists sram_of($strip,[expr {$slot - 1}])]} {
            set west [$sram_of($strip,[expr {$slot - 1}]) getBBox]
            if {[$west xMax] > [$box xMin] || [$west yMin] != [$box yMin]} {
                set ok 0
                lappend detail "[$sram_of($strip,$slot) getName] out of its strip order"
            }
        }
    }
}
if {[info exists sram_of(north,0)] && [info exists sram_of(south,0)] &&
    [[$sram_of(north,0) getBBox] yMin] <= [[$sram_of(south,0) getBBox] yMax]} {
    set ok 0
    lappend detail "north strip not above south strip"
}
verdict $ok "SRAM strips" [expr {$ok ? "two strips of four, in data-flow order" : [join $detail "; "]}]

# ==================================================================
# Halos and keep-outs
# ==================================================================

# Every SRAM carries a halo of at least 20 um, no cell stands within it,
# and each gap between strip neighbours holds a soft placement blockage.
set halo [expr {20 * $units}]
set ok 1
set detail {}
foreach inst $srams {
    set box [$inst getHalo]
    if {$box eq "NULL"} {
        set ok 0
        lappend detail "[$inst getName] has no halo"
        continue
    }
    foreach side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$side < $halo} {
            set ok 0
            lappend detail "[$inst getName] halo [um $side] um"
        }
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach sram_inst $srams {
        set keep [$sram_inst getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            if {$intruders <= 3} {
                lappend detail "[$inst getName] within 20 um of [$sram_inst getName]"
            }
        }
    }
}
if {$intruders} {
    set ok 0
}
verdict $ok "SRAM halos" [expr {$ok ? "20 um or more, no cell inside" : "$intruders cells; [join $detail {; }]"}]

set ok 1
set gaps 0
foreach strip {north south} {
    for {set slot 1} {$slot < 4} {incr slot} {
        if {![info exists sram_of($strip,$slot)]} continue
        set west [$sram_of($strip,[expr {$slot - 1}]) getBBox]
        set east [$sram_of($strip,$slot) getBBox]
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$blockage isSoft] && [$box xMin] <= [$west xMax] && [$box xMax] >= [$east xMin] &&
                [$box yMin] <= [$east yMin] && [$box yMax] >= [$east yMax]} {
                set covered 1
            }
        }
        incr gaps $covered
        if {!$covered} {
            set ok 0
        }
    }
}
verdict $ok "gap blockages" "$gaps of 6 gaps under a soft blockage"

# ==================================================================
# Pins
# ==================================================================

proc pin_box {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
        }
    }
    return {}
}

proc edge_of {box} {
    global die
    lassign $box x0 y0 x1 y1
    if {$y1 == [$die yMax]} { return north }
    if {$y0 == [$die yMin]} { return south }
    if {$x0 == [$die xMin]} { return west }
    if {$x1 == [$die xMax]} { return east }
    return inside
}

# Every port of a group on its edge; returns the group's x span.
proc group_span {patterns edge} {
    global block pin_errors
    set low  {}
    set high {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set member 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set member 1
            }
        }
        if {!$member} continue
        set box [pin_box $name]
        if {$box eq "" || [edge_of $box] ne $edge} {
            lappend pin_errors "$name not on the $edge edge"
            continue
        }
        set centre [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
        if {$low eq "" || $centre < $low} { set low $centre }
        if {$high eq "" || $centre > $high} { set high $centre }
    }
    if {$low eq ""} {
        lappend pin_errors "no pin of $patterns"
        return {0 0}
    }
    return [list $low $high]
}

set pin_errors {}
set spans {}
foreach lane {0 1} {
    lappend spans [group_span [list rx_clk$lane rx_rst_n$lane rx_data$lane\[* rx_k$lane\[* tx_data$lane\[* tx_k$lane\[*] north]
}
lappend spans [group_span {tx_clk tx_rst_n} north]
foreach lane {2 3} {
    lappend spans [group_span [list rx_clk$lane rx_rst_n$lane rx_data$lane\[* rx_k$lane\[* tx_data$lane\[* tx_k$lane\[*] north]
}
for {set i 1} {$i < [llength $spans]} {incr i} {
    if {[lindex $spans [expr {$i - 1}] 1] >= [lindex $spans $i 0]} {
        lappend pin_errors "north groups out of lane order at group $i"
    }
}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
lassign [lindex $spans 2] low high
if {abs(($low + $high) / 2 - $centre) > 100 * $units} {
    lappend pin_errors "tx_clk group not at the centre"
}
verdict [expr {![llength $pin_errors]}] "north pins" \
    [expr {[llength $pin_errors] ? [join $pin_errors "; "] : "lanes 0, 1, tx_clk, 2, 3 from west to east"}]

set pin_errors {}
set ingress [group_span {loc_in_*} south]
set egress  [group_span {loc_out_*} south]
group_span {core_clk core_rst_n scan_clk scan_en test_mode scan_in* scan_out*} south
foreach {name span west east} [list ingress $ingress south,0 south,1 egress $egress south,2 south,3] {
    if {![info exists sram_of($west)] || ![info exists sram_of($east)]} continue
    set gap_low  [expr {[[$sram_of($west) getBBox] xMax] - 40 * $units}]
    set gap_high [expr {[[$sram_of($east) getBBox] xMin] + 40 * $units}]
    set middle   [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
    if {$middle < $gap_low || $middle > $gap_high} {
        lappend pin_errors "local $name pins not under the gap beside the local queue"
    }
}
verdict [expr {![llength $pin_errors]}] "south pins" \
    [expr {[llength $pin_errors] ? [join $pin_errors "; "] : "local port under the gaps, core clock and test pins south"}]

# ==================================================================
# Scan chains
# ==================================================================

# Each chain runs from scan_in[i] to scan_out[i] through scan data pins,
# buffers and lockup latches. A lockup latch stands at each change of
# clock root, and no chain ends on a synchronizer's first stage.
proc clock_root {inst} {
    global root_of
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return unclocked
    }
    set key [$net getName]
    if {![info exists root_of($key)]} {
        set root_of($key) [trace_root $net]
    }
    return $root_of($key)
}

proc trace_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_mux2_* $master]} {
            return [$driver getName]
        }
        set input [expr {[string match sg13g2_slgcp_* $master] ? "CLK" : "A"}]
        set iterm [$driver findITerm $input]
        if {$iterm eq "NULL"} {
            return [$driver getName]
        }
        set net [$iterm getNet]
    }
    return unknown
}

# The next scan element behind a net, through buffers and inverters of
# the repair: a scan data pin or lockup latch first, else a port.
proc scan_successor {net} {
    set pending [list $net]
    set port {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set pin    [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD"} {
                return [list flop $inst]
            }
            if {$pin eq "D" && [string match sg13g2_dllrq_* $master]} {
                return [list latch $inst]
            }
            if {$pin eq "A" && [regexp {^sg13g2_(buf|inv|dlygate[0-9a-z]*)_} $master]} {
                lappend pending [[$inst getFirstOutput] getNet]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                set port [list port [$bterm getName]]
            }
        }
    }
    return $port
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chain_errors {}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_errors "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$bterm getNet]
    set flops 0
    set last_root {}
    set last_flop {}
    set latched 0
    set end {}
    for {set step 0} {$step < 1000000} {incr step} {
        set next [scan_successor $net]
        if {$next eq ""} {
            break
        }
        lassign $next kind item
        if {$kind eq "port"} {
            set end $item
            break
        }
        if {$kind eq "flop"} {
            set root [clock_root $item]
            if {$last_root ne "" && $root ne $last_root && !$latched} {
                lappend chain_errors "chain $chain changes root at [$item getName] without a lockup latch"
            }
            set last_root $root
            set last_flop $item
            set latched 0
            incr flops
            set net [[$item findITerm Q] getNet]
        } else {
            set latched 1
            set net [[$item findITerm Q] getNet]
        }
        if {$net eq "NULL"} {
            break
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        lappend chain_errors "chain $chain ends at '$end' after $flops flops, not at scan_out\[$chain\]"
    } elseif {$flops == 0} {
        lappend chain_errors "chain $chain holds no flop"
    } elseif {[string match *stage1* [$last_flop getName]]} {
        lappend chain_errors "chain $chain ends on synchronizer stage [$last_flop getName]"
    }
    incr chained $flops
}
if {$chained != $scan_flops} {
    lappend chain_errors "$chained of $scan_flops scan flops are on a chain"
}
verdict [expr {![llength $chain_errors]}] "scan chains" \
    [expr {[llength $chain_errors] ? [join [lrange $chain_errors 0 5] "; "] : "8 chains stitched, $chained flops"}]

# scan_en reaches every scan enable through a buffer tree of fanout 8
# at most
set worst 0
set pending [list [[$block findBTerm scan_en] getNet]]
set enables 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            lappend pending [[$inst getFirstOutput] getNet]
        } else {
            incr enables
        }
    }
    set worst [expr {max($worst, $loads)}]
}
verdict [expr {$worst <= 8}] "scan enable tree" "$enables enable pins, largest fanout $worst"

# ==================================================================
# Layers
# ==================================================================

# The flow's own settings: signals up to Metal5, supply pins on TopMetal1.
set settings ""
foreach file [glob [file dirname [info script]]/../flow/*.tcl] {
    set input [open $file]
    append settings [read $input]
    close $input
}
set ok [regexp -- {set_routing_layers\s+-signal\s+Metal1-Metal5} $settings]
set ok [expr {$ok && [regexp -- {define_pdn_grid[^\n]*-pins\s+TopMetal1} $settings]}]
set ok [expr {$ok && ![regexp -- {TopMetal2[^\n]*-} [regsub -all -line {^\s*make_tracks.*$} $settings {}]]}]
verdict $ok "layer settings" "signals Metal1 to Metal5, supply pins TopMetal1, no TopMetal2"

set bad {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
                lappend bad "[$net getName] special wire on TopMetal2"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    set box [pin_box [$bterm getName]]
    if {$box eq ""} continue
    set layer [lindex $box 4]
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "TopMetal1"} {
            lappend bad "supply pin [$bterm getName] on $layer"
        }
    } elseif {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        lappend bad "signal pin [$bterm getName] on $layer"
    }
}
verdict [expr {![llength $bad]}] "layers in the layout" \
    [expr {[llength $bad] ? [join [lrange $bad 0 5] "; "] : "nothing on TopMetal2, supply pins on TopMetal1"}]

# ==================================================================
# Verdict
# ==================================================================

puts "check_floorplan: $passed of [expr {$passed + $failed}] targets met"
exit [expr {$failed ? 1 : 0}]
