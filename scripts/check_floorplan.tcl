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

proc finish {} {
    global failed passed
    puts "check_floorplan: $passed of [expr {$passed + $failed}] targets met"
    exit [expr {$failed ? 1 : 0}]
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

# Spare flops stay off the chains until an ECO uses them, so they are
# counted apart, and the spare section judges any that a chain reaches.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
set chain_errors {}
set chained 0
set chained_spares {}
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
            if {[string match spare_* [$item getName]]} {
                lappend chained_spares [$item getName]
            } else {
                incr chained
            }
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
}
if {$chained != $scan_flops} {
    lappend chain_errors "$chained of $scan_flops scan flops are on a chain"
}
set stitched "8 chains stitched, $chained flops"
if {[llength $chained_spares]} {
    append stitched " and [llength $chained_spares] spare flops"
}
verdict [expr {![llength $chain_errors]}] "scan chains" \
    [expr {[llength $chain_errors] ? [join [lrange $chain_errors 0 5] "; "] : $stitched}]

# scan_en reaches every scan enable through a buffer tree of fanout 8
# at most. Hold repair may put delay cells into the tree.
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
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            lappend pending [[$inst getFirstOutput] getNet]
        } else {
            incr enables
        }
    }
    set worst [expr {max($worst, $loads)}]
}
set enable_pins 0
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set tied 0
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {!$tied} {
        incr enable_pins
    }
}
verdict [expr {$worst <= 8 && $enables == $enable_pins}] "scan enable tree" \
    "$enables of $enable_pins enable pins reached, largest fanout $worst"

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
# Spare cells
# ==================================================================

# cell, master, kind, level of its tied inputs
set spare_types {
    inv0    sg13g2_inv_1          gate  low
    inv1    sg13g2_inv_1          gate  low
    nand0   sg13g2_nand2_1        gate  low
    nand1   sg13g2_nand2_1        gate  low
    nor0    sg13g2_nor2_1         gate  high
    nor1    sg13g2_nor2_1         gate  high
    aoi     sg13g2_a21oi_1        gate  low
    oai     sg13g2_o21ai_1        gate  low
    mux     sg13g2_mux2_1         gate  low
    xor     sg13g2_xor2_1         xor   low
    xnor    sg13g2_xnor2_1        xor   low
    buf     sg13g2_buf_4          gate  low
    dly     sg13g2_dlygate4sd3_1  gate  low
    dff0    sg13g2_sdfrbp_1       flop  low
    dff1    sg13g2_sdfrbp_1       flop  low
    diode   sg13g2_antennanp      none  low
    tiehi   sg13g2_tiehi          tie   -
    tielo0  sg13g2_tielo          tie   -
    tielo1  sg13g2_tielo          tie   -
    tielo2  sg13g2_tielo          tie   -
    tielo3  sg13g2_tielo          tie   -
}
foreach {cell master kind level} $spare_types {
    set spare_master($cell) $master
    set spare_kind($cell)   $kind
    set spare_level($cell)  $level
}
set group_size [array size spare_master]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set spares {}
set strangers {}
array set members {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_([a-z0-9]+)_([a-z0-9]+)$} $name -> group cell] || ![info exists spare_master($cell)]} {
        lappend strangers $name
        continue
    }
    lappend spares $inst
    lappend members($group) $inst
    set group_of($name) $group
    set cell_of($name)  $cell
}

# A layout without spares ends the check here, unless CHECK_SPARES=1
# requires them.
if {![llength $spares] && ![llength $strangers]} {
    if {[info exists ::env(CHECK_SPARES)] && $::env(CHECK_SPARES) eq "1"} {
        verdict 0 "spare cells" "no spare_ instance in the layout"
    } else {
        puts "INFO  spare cells: none in the layout, spare targets not held"
    }
    finish
}

# ------------------------------------------------------------------
# Used spares and cell types
# ------------------------------------------------------------------

# An ECO lists every spare that it used as INSTANCE MASTER X_UM Y_UM, the
# cell and DEF location that its start database gave the spare. A listed
# spare is exempt from the rules on unused spares and held to the rules on
# used ones further down.
set used_count 0
set listed {}
set checking_used [expr {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""}]
if {$checking_used} {
    set list_file $::env(SPARE_USED)
    set list_errors {}
    if {[catch {open $list_file} input]} {
        lappend list_errors "cannot read $list_file"
    } else {
        set number 0
        set unknown {}
        while {[gets $input line] >= 0} {
            incr number
            set line [string trim $line]
            if {$line eq "" || [string index $line 0] eq "#"} continue
            if {![regexp {^(\S+)\s+(\S+)\s+(-?[0-9]+(?:\.[0-9]+)?)\s+(-?[0-9]+(?:\.[0-9]+)?)$} $line -> name master x y]} {
                lappend list_errors "line $number is not INSTANCE MASTER X_UM Y_UM: '$line'"
                continue
            }
            if {![info exists cell_of($name)]} {
                lappend unknown $name
            } elseif {[info exists used($name)]} {
                lappend list_errors "$name listed twice"
            } else {
                set used($name) 1
                lappend listed [list $name $master $x $y]
            }
        }
        close $input
        if {[llength $unknown]} {
            lappend list_errors "no such spare in the layout: [join [lrange $unknown 0 4] {, }] ([llength $unknown] in all)"
        }
    }
    set used_count [array size used]
    verdict [expr {![llength $list_errors]}] "spare used list" \
        [expr {[llength $list_errors] ? [join [lrange $list_errors 0 4] "; "] :
               "$used_count spares used, listed in [file tail $list_file]"}]

    set changed {}
    foreach entry $listed {
        lassign $entry name master x y
        set inst [$block findInst $name]
        set actual [[$inst getMaster] getName]
        if {$actual ne $master} {
            lappend changed "$name is $actual, listed $master"
        }
        lassign [$inst getLocation] actual_x actual_y
        if {$actual_x != round($x * $units) || $actual_y != round($y * $units)} {
            lappend changed [format "%s at (%.3f, %.3f), listed (%s, %s)" $name \
                [expr {double($actual_x) / $units}] [expr {double($actual_y) / $units}] $x $y]
        }
    }
    verdict [expr {![llength $changed]}] "spare used places" \
        [expr {[llength $changed] ? "listed spares whose cell or place changed: [join [lrange $changed 0 4] {; }] ([llength $changed] in all)" :
               "[llength $listed] listed spares with the cell and place of the list"}]
}

set wrong $strangers
foreach inst $spares {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master ne $spare_master($cell_of($name))} {
        lappend wrong "$name is $master"
    }
}
verdict [expr {![llength $wrong]}] "spare cell types" \
    [expr {[llength $wrong] ? "unknown cells or wrong types: [join [lrange $wrong 0 4] {; }] ([llength $wrong] in all)" :
           "[llength $spares] spares, each of its cell's type, $used_count used"}]

# ------------------------------------------------------------------
# Planned groups
# ------------------------------------------------------------------

# Grid of 3 rows and 14 columns over the logic region between the SRAM
# halos, and one group in every strip gap.
set rows    3
set columns 14
set middle  [expr {([$core yMin] + [$core yMax]) / 2}]
set strips  [dict create south {} north {}]
foreach inst $srams {
    set box [$inst getBBox]
    set strip [expr {([$box yMin] + [$box yMax]) / 2 < $middle ? "south" : "north"}]
    dict lappend strips $strip [list [$box xMin] $inst]
}

set planned {}
if {[llength [dict get $strips south]] && [llength [dict get $strips north]]} {
    set region_y0 -1e12
    foreach entry [dict get $strips south] {
        set region_y0 [expr {max($region_y0, [[[lindex $entry 1] getBBox] yMax] + $halo)}]
    }
    set region_y1 1e12
    foreach entry [dict get $strips north] {
        set region_y1 [expr {min($region_y1, [[[lindex $entry 1] getBBox] yMin] - $halo)}]
    }
    set core_width [expr {double([$core xMax] - [$core xMin])}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend planned [list [format r%dc%02d $row $column] \
                [expr {[$core xMin] + ($column + 0.5) * $core_width / $columns}] \
                [expr {$region_y0 + ($row + 0.5) * ($region_y1 - $region_y0) / $rows}]]
        }
    }
    foreach {strip prefix} {south gs north gn} {
        set low 1e12
        set high -1e12
        foreach entry [dict get $strips $strip] {
            set box [[lindex $entry 1] getBBox]
            set low  [expr {min($low, [$box yMin])}]
            set high [expr {max($high, [$box yMax])}]
        }
        set y [expr {($low + $high) / 2.0}]
        set west [$core xMin]
        set gap 0
        foreach entry [lsort -integer -index 0 [dict get $strips $strip]] {
            set box [[lindex $entry 1] getBBox]
            lappend planned [list $prefix$gap [expr {($west + [$box xMin] - $halo) / 2.0}] $y]
            set west [expr {[$box xMax] + $halo}]
            incr gap
        }
        lappend planned [list $prefix$gap [expr {($west + [$core xMax]) / 2.0}] $y]
    }
}

set missing {}
set partial {}
set grid_groups 0
set gap_groups 0
foreach entry $planned {
    set group [lindex $entry 0]
    set planned_group($group) 1
    if {![info exists members($group)]} {
        lappend missing $group
        continue
    }
    if {[string index $group 0] eq "r"} {
        incr grid_groups
    } else {
        incr gap_groups
    }
}
set link_groups 0
set unplanned {}
foreach group [lsort [array names members]] {
    if {[llength $members($group)] != $group_size} {
        set present {}
        foreach inst $members($group) {
            lappend present $cell_of([$inst getName])
        }
        set absent {}
        foreach {cell master kind level} $spare_types {
            if {$cell ni $present} {
                lappend absent $cell
            }
        }
        lappend partial "$group without [join $absent {, }]"
    }
    if {[info exists planned_group($group)]} continue
    if {[regexp {^link[ab][0-9]+$} $group]} {
        incr link_groups
    } else {
        lappend unplanned $group
    }
}
set group_errors {}
if {![llength $planned]} {
    lappend group_errors "no SRAM strips to place the grid by"
}
if {[llength $missing]} {
    lappend group_errors "[llength $missing] of [llength $planned] planned groups missing ([join [lrange $missing 0 7] {, }])"
}
if {[llength $partial]} {
    lappend group_errors "incomplete [join [lrange $partial 0 3] {; }] ([llength $partial] in all)"
}
if {[llength $unplanned]} {
    lappend group_errors "unplanned groups [join [lrange $unplanned 0 7] {, }]"
}
verdict [expr {![llength $group_errors]}] "spare groups" \
    [expr {[llength $group_errors] ? [join $group_errors "; "] :
           "$grid_groups grid, $gap_groups gap and $link_groups link groups of $group_size cells"}]

# ------------------------------------------------------------------
# Group places
# ------------------------------------------------------------------

# Legalization moves a spare by a few rows from its target at most, and a
# group centre moves less, so 25 um is ample and still far below the
# 254 um grid pitch.
set place_tolerance [expr {25 * $units}]
foreach group [array names members] {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members($group) {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members($group)]
    set group_centre($group) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set worst 0.0
set worst_group {}
set displaced {}
foreach entry $planned {
    lassign $entry group target_x target_y
    if {![info exists group_centre($group)]} continue
    lassign $group_centre($group) x y
    set distance [expr {hypot($x - $target_x, $y - $target_y)}]
    if {$distance > $worst} {
        set worst $distance
        set worst_group $group
    }
    if {$distance > $place_tolerance} {
        lappend displaced "$group [um $distance] um from ([um $target_x], [um $target_y])"
    }
}
verdict [expr {[llength $planned] && ![llength $displaced]}] "spare places" \
    [expr {[llength $displaced] ? "over 25 um off target: [join [lrange $displaced 0 4] {; }] ([llength $displaced] in all)" :
           "[expr {$grid_groups + $gap_groups}] grid and gap groups within 25 um of target, worst $worst_group at [um $worst] um"}]

# ------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------

# Every logic cell lies within 200 um of a group centre. Fill, decap, tap
# and antenna cells carry no logic and are left out.
set reach [expr {200 * $units}]
set centres {}
foreach group [array names group_centre] {
    lappend centres {*}$group_centre($group)
}
set worst 0.0
set worst_cell {}
set uncovered 0
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [string match spare_* [$inst getName]]} continue
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    incr logic_cells
    lassign [centre $inst] x y
    set nearest 1e30
    foreach {group_x group_y} $centres {
        set square [expr {($x - $group_x) ** 2 + ($y - $group_y) ** 2}]
        if {$square < $nearest} {
            set nearest $square
        }
    }
    set nearest [expr {sqrt($nearest)}]
    if {$nearest > $reach} {
        incr uncovered
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
    }
}
verdict [expr {[llength $centres] && !$uncovered}] "spare coverage" \
    "$uncovered of $logic_cells logic cells beyond 200 um of a group, worst $worst_cell at [um $worst] um"

# ------------------------------------------------------------------
# Link units
# ------------------------------------------------------------------

# Spares within 200 um of each unit's centroid, counted by kind. Spares
# that an ECO used still count, since the rule holds the pool as placed.
set link_units {u_align_a u_align_b u_tx_a u_tx_b u_rx_a u_rx_b}
foreach unit $link_units {
    set unit_sum($unit) {0.0 0.0 0}
}
foreach inst [$block getInsts] {
    if {![regexp {^(u_(?:align|tx|rx)_[ab])\.} [$inst getName] -> unit]} continue
    lassign [centre $inst] x y
    lassign $unit_sum($unit) sum_x sum_y count
    set unit_sum($unit) [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
}
set need {flop 12 xor 10 gate 60}
foreach unit $link_units {
    lassign $unit_sum($unit) sum_x sum_y count
    if {!$count} {
        verdict 0 "spare reach $unit" "no cell named $unit.*"
        continue
    }
    set unit_x [expr {$sum_x / $count}]
    set unit_y [expr {$sum_y / $count}]
    set found {flop 0 xor 0 gate 0}
    set taken 0
    foreach inst $spares {
        set name [$inst getName]
        set kind $spare_kind($cell_of($name))
        if {![dict exists $found $kind]} continue
        lassign [centre $inst] x y
        if {hypot($x - $unit_x, $y - $unit_y) <= $reach} {
            dict incr found $kind
            if {[info exists used($name)]} {
                incr taken
            }
        }
    }
    set ok 1
    dict for {kind least} $need {
        if {[dict get $found $kind] < $least} {
            set ok 0
        }
    }
    verdict $ok "spare reach $unit" [format "%d flops, %d XOR or XNOR, %d other gates within 200 um of (%s, %s), %d used (at least %d, %d, %d)" \
        [dict get $found flop] [dict get $found xor] [dict get $found gate] [um $unit_x] [um $unit_y] $taken \
        [dict get $need flop] [dict get $need xor] [dict get $need gate]]
}

# ------------------------------------------------------------------
# Unused spares: ties, outputs, chains and clock trees
# ------------------------------------------------------------------

# Names of the nets reached from NETS through cells whose master matches
# PATTERN
proc reach {nets pattern} {
    set reached [dict create]
    set pending $nets
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $reached [$net getName]]} continue
        dict set reached [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp $pattern [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $reached
}

# Nets that a clock tree reaches, from the clock ports through buffers,
# inverters, delay cells, clock muxes and clock gates
set tree_cells {^sg13g2_(buf|inv|dlygate4sd[0-9]|mux2|slgcp|lgcp)_}
set clock_ports {}
foreach bterm [$block getBTerms] {
    if {[string match *clk* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend clock_ports [$bterm getNet]
    }
}
array set clock_net [reach $clock_ports $tree_cells]

set tie_errors {}
set output_errors {}
set tree_errors {}
set inputs 0
set unused 0
foreach inst $spares {
    set name [$inst getName]
    if {[info exists used($name)]} continue
    incr unused
    set group $group_of($name)
    set cell  $cell_of($name)
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            incr inputs
            if {$net eq "NULL"} {
                lappend tie_errors "$name/$pin open"
                continue
            }
            if {[info exists clock_net([$net getName])]} {
                lappend tree_errors "$name/$pin on [$net getName]"
            }
            set level {}
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set tie [$driver getInst]
                if {![string match spare_${group}_tie* [$tie getName]]} continue
                switch [[$tie getMaster] getName] {
                    sg13g2_tiehi { set level high }
                    sg13g2_tielo { set level low }
                }
            }
            if {$level eq ""} {
                lappend tie_errors "$name/$pin on [$net getName]"
            } elseif {$level ne $spare_level($cell)} {
                lappend tie_errors "$name/$pin tied $level"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$spare_kind($cell) ne "tie"} {
                if {$loads} {
                    lappend output_errors "$name/$pin drives [$net getName]"
                }
                continue
            }

            # tie cells feed their own group only, 8 loads at most
            set outsiders 0
            foreach load [$net getITerms] {
                if {[$load getInst] ne $inst && ![string match spare_${group}_* [[$load getInst] getName]]} {
                    incr outsiders
                }
            }
            if {$outsiders || [llength [$net getBTerms]]} {
                lappend tie_errors "$name drives [$net getName] beyond its group"
            } elseif {$loads > 8} {
                lappend tie_errors "$name drives $loads loads"
            }
        }
    }
}
verdict [expr {![llength $tie_errors]}] "spare ties" \
    [expr {[llength $tie_errors] ? "unused spares off their ties: [join [lrange $tie_errors 0 4] {; }] ([llength $tie_errors] in all)" :
           "$inputs inputs of $unused unused spares on their group's tie nets"}]
verdict [expr {![llength $output_errors]}] "spare outputs" \
    [expr {[llength $output_errors] ? "unused spare outputs in use: [join [lrange $output_errors 0 4] {; }] ([llength $output_errors] in all)" :
           "every output of the $unused unused spares open"}]

set chain_spares {}
foreach name $chained_spares {
    if {![info exists used($name)]} {
        lappend chain_spares $name
    }
}
verdict [expr {![llength $chain_spares]}] "spare chains" \
    [expr {[llength $chain_spares] ? "unused spare flops on a chain: [join [lrange $chain_spares 0 4] {, }] ([llength $chain_spares] in all)" :
           "no unused spare flop on a chain, [llength $chained_spares] used ones on chains"}]
verdict [expr {![llength $tree_errors]}] "spare clock trees" \
    [expr {[llength $tree_errors] ? "unused spare inputs on clock nets: [join [lrange $tree_errors 0 4] {; }] ([llength $tree_errors] in all)" :
           "no input of an unused spare on any of [array size clock_net] clock nets"}]

# ------------------------------------------------------------------
# Used spares: wired into the logic
# ------------------------------------------------------------------

# A used gate has every input on a driven net that no tie cell holds and
# an output with a load. A used flop takes its data the same way, a
# core_clk leaf of the register tree (a tree net whose loads are flops),
# the core reset, scan_en and a place on a chain, and its outputs feed
# more than the next scan data pin.
proc driven {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return 1
        }
    }
    return 0
}

# The tie cell behind a net, through buffers and inverters, if any
proc tie_behind {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return [$driver getName]
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Whether a net also carries PIN of a flop of the design
proc flop_leaf {net} {
    set flops 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^sg13g2_s?df} $master]} {
            incr flops
        } elseif {$master ne "sg13g2_antennanp"} {
            return 0
        }
    }
    return [expr {$flops > 0}]
}

proc shared_with_flop {net pin} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq $pin && ![string match spare_* [$inst getName]] &&
            [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

if {$checking_used} {
    set wiring_errors {}

    set core_clock [$block findBTerm core_clk]
    set core_tree {}
    if {$core_clock ne "NULL" && [$core_clock getNet] ne "NULL"} {
        set core_tree [reach [list [$core_clock getNet]] $tree_cells]
    } else {
        lappend wiring_errors "no core_clk port"
    }

    # The core reset leaves its synchronizer through the scan-mode gate,
    # which timing repair may have put behind buffers.
    set reset_sync u_rst_core.stage2
    set reset_roots {}
    set sync_net [$block findNet $reset_sync]
    set pending_nets {}
    if {$sync_net ne "NULL"} {
        set pending_nets [list $sync_net]
    }
    set walked 0
    while {[llength $pending_nets] && $walked < 64} {
        incr walked
        set next_nets {}
        foreach net $pending_nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[[$iterm getInst] getMaster] getName]
                set output [[$iterm getInst] getFirstOutput]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
                if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                    lappend next_nets [$output getNet]
                } elseif {![regexp {df|dl|lgcp} $master]} {
                    lappend reset_roots [$output getNet]
                }
            }
        }
        set pending_nets $next_nets
    }
    if {![llength $reset_roots]} {
        lappend wiring_errors "no core reset behind $reset_sync"
    }
    set reset_tree [reach $reset_roots {^sg13g2_(buf|inv|dlygate)}]

    set scan_enable [$block findBTerm scan_en]
    set enable_tree [reach [list [$scan_enable getNet]] {^sg13g2_(buf|inv|dlygate)}]

    set used_gates 0
    set used_flops 0
    foreach inst $spares {
        set name [$inst getName]
        if {![info exists used($name)]} continue
        set kind $spare_kind($cell_of($name))
        if {$kind eq "flop"} {
            incr used_flops
        } else {
            incr used_gates
        }
        set loads 0
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net eq "NULL"} continue
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SCD"} {
                        incr loads
                    }
                }
                incr loads [llength [$net getBTerms]]
                continue
            }
            if {![$iterm isInputSignal]} continue
            if {$net eq "NULL"} {
                lappend wiring_errors "$name/$pin open"
                continue
            }
            set net_name [$net getName]
            switch -- $kind/$pin {
                flop/CLK {
                    if {![dict exists $core_tree $net_name] || ![flop_leaf $net]} {
                        lappend wiring_errors "$name/CLK on $net_name, no core_clk leaf of the register tree"
                    }
                }
                flop/RESET_B {
                    if {![dict exists $reset_tree $net_name] || ![shared_with_flop $net RESET_B]} {
                        lappend wiring_errors "$name/RESET_B on $net_name, not the core reset"
                    }
                }
                flop/SCE {
                    if {![dict exists $enable_tree $net_name] || ![shared_with_flop $net SCE]} {
                        lappend wiring_errors "$name/SCE on $net_name, not scan_en"
                    }
                }
                flop/SCD {}
                default {
                    set tie [tie_behind $net]
                    if {$tie ne ""} {
                        lappend wiring_errors "$name/$pin on $net_name, held by $tie"
                    } elseif {![driven $net]} {
                        lappend wiring_errors "$name/$pin on $net_name, which nothing drives"
                    }
                }
            }
        }
        if {$kind ne "none" && !$loads} {
            lappend wiring_errors "$name drives no load"
        }
        if {$kind eq "flop" && $name ni $chained_spares} {
            lappend wiring_errors "$name on no scan chain"
        }
    }
    verdict [expr {![llength $wiring_errors]}] "spare used wiring" \
        [expr {[llength $wiring_errors] ? "used spares not wired in: [join [lrange $wiring_errors 0 4] {; }] ([llength $wiring_errors] in all)" :
               "$used_gates gates and $used_flops flops, inputs driven and off the ties, outputs loaded, flops on core_clk leaves, core reset, scan_en and chains"}]
}

# ==================================================================
# Verdict
# ==================================================================

finish
