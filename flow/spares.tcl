# ------------------------------------------------------------------
# spares.tcl  Spare cell groups for metal-only ECOs
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
set start [clock seconds]
load_stage place
read_constraints $constraint

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
    return [expr {double($value) / $::units}]
}

# ==================================================================
# Logic region and strip gaps
# ==================================================================

# The SRAM strips stand at the north and south core edges, and the logic
# region lies between their halos.
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set middle  [expr {($core_y0 + $core_y1) / 2}]

set north {}
set south {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    set edge [expr {$halo eq "NULL" ? 0.0 : [um [$halo xMin]]}]
    set entry [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]] $edge]
    if {[um [$box yMin]] > $middle} {
        lappend north $entry
    } else {
        lappend south $entry
    }
}
if {[llength $north] != 4 || [llength $south] != 4} {
    error "spares: expected four SRAMs in each strip, found [llength $north] north and [llength $south] south"
}

set region_y0 -1e9
foreach entry $south {
    lassign $entry x0 x1 y0 y1 edge
    set region_y0 [expr {max($region_y0, $y1 + $edge)}]
}
set region_y1 1e9
foreach entry $north {
    lassign $entry x0 x1 y0 y1 edge
    set region_y1 [expr {min($region_y1, $y0 - $edge)}]
}
puts [format "spares: logic region y %.2f to %.2f um, core x %.2f to %.2f um" \
    $region_y0 $region_y1 $core_x0 $core_x1]

# ==================================================================
# Group targets
# ==================================================================

# Three rows of fourteen groups over the logic region leave every point
# within 180 um of a group, inside the 200 um reach.
set targets {}
set columns 14
set rows    3
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($region_y1 - $region_y0) / $rows}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend targets [format r%dc%02d $row $column] \
            [expr {$core_x0 + ($column + 0.5) * $pitch_x}] \
            [expr {$region_y0 + ($row + 0.5) * $pitch_y}]
    }
}

# One group in each gap of a strip, the core edges included
foreach strip {south north} prefix {gs gn} {
    set entries [lsort -real -index 0 [set $strip]]
    set left    $core_x0
    set index   0
    foreach entry [concat $entries [list [list $core_x1 $core_x1 0 0 0]]] {
        lassign $entry x0 x1 y0 y1 edge
        set right [expr {$x0 - $edge}]
        lassign [lindex $entries 0] - - strip_y0 strip_y1
        lappend targets $prefix$index [expr {($left + $right) / 2}] [expr {($strip_y0 + $strip_y1) / 2}]
        set left [expr {$x1 + $edge}]
        incr index
    }
}

# ==================================================================
# Group contents
# ==================================================================

# The kit limits every net to a fanout of 8, so the group's 36 tied inputs
# take one tie-high and four tie-low cells.
set contents {
    inv0  sg13g2_inv_1          inv1  sg13g2_inv_1
    nand0 sg13g2_nand2_1        nand1 sg13g2_nand2_1
    nor0  sg13g2_nor2_1         nor1  sg13g2_nor2_1
    aoi   sg13g2_a21oi_1        oai   sg13g2_o21ai_1
    mux   sg13g2_mux2_1         xor   sg13g2_xor2_1
    xnor  sg13g2_xnor2_1        buf   sg13g2_buf_4
    dly   sg13g2_dlygate4sd3_1  dff0  sg13g2_sdfrbp_1
    dff1  sg13g2_sdfrbp_1       diode sg13g2_antennanp
    tiehi sg13g2_tiehi          tielo0 sg13g2_tielo
    tielo1 sg13g2_tielo         tielo2 sg13g2_tielo
    tielo3 sg13g2_tielo
}
set tie_fanout 8

proc is_flop {master} {
    string match sg13g2_sdf* $master
}

# group NAME X Y: the cells of one group in short rows round (X, Y),
# inputs tied and outputs open. Detailed placement legalizes them.
proc add_group {group x y} {
    global block db units contents tie_fanout
    set cells {}
    set width 0.0
    foreach {id master_name} $contents {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master spare_${group}_$id]
        lappend cells $inst
        set width [expr {$width + [um [$master getWidth]]}]
    }

    # rows of about a third of the group's width each
    set span [expr {$width / 3.0 + 6.0}]
    set left [expr {$x - $span / 2}]
    set cursor $left
    set level [expr {$y - 3.78}]
    foreach inst $cells {
        set cell_width [um [[$inst getMaster] getWidth]]
        if {$cursor + $cell_width > $left + $span} {
            set cursor $left
            set level [expr {$level + 3.78}]
        }
        $inst setLocation [expr {round($cursor * $units)}] [expr {round($level * $units)}]
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + $cell_width}]
    }

    # tie nets, NOR inputs high and the rest low
    set high [odb::dbNet_create $block spare_${group}_hi]
    [[$block findInst spare_${group}_tiehi] findITerm L_HI] connect $high
    set lows {}
    foreach index {0 1 2 3} {
        set net [odb::dbNet_create $block spare_${group}_lo$index]
        [[$block findInst spare_${group}_tielo$index] findITerm L_LO] connect $net
        lappend lows $net
    }
    set low_loads 0
    foreach inst $cells {
        set master_name [[$inst getMaster] getName]
        if {[string match sg13g2_tie* $master_name]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} continue
            if {[string match sg13g2_nor2* $master_name]} {
                $iterm connect $high
            } else {
                $iterm connect [lindex $lows [expr {$low_loads / $tie_fanout}]]
                incr low_loads
            }
        }
    }
    if {$low_loads > 4 * $tie_fanout} {
        error "spares: group $group has $low_loads low inputs, more than its tie cells may drive"
    }
    return $cells
}

# ==================================================================
# Grid and gap groups
# ==================================================================

set spares {}
foreach {group x y} $targets {
    lappend spares {*}[add_group $group $x $y]
    dict set group_targets $group [list $x $y]
}

# ==================================================================
# Link groups
# ==================================================================

# The lane alignment, transmitter and receiver of each link get at least
# 12 spare flops, 10 XOR or XNOR and 60 other gates within 200 um of the
# centre of their cells: six groups, counted at 175 um from their targets
# because legalization spreads a group's cells up to about 21 um.
set units_of_link {
    a {u_align_a u_tx_a u_rx_a}
    b {u_align_b u_tx_b u_rx_b}
}
set reach       175.0
set needed      6

proc centre_of {prefix} {
    global block
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [$block getInsts] {
        if {![string match $prefix.* [$inst getName]]} continue
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [um [$box xMin]] + [um [$box xMax]]}]
        set sum_y [expr {$sum_y + [um [$box yMin]] + [um [$box yMax]]}]
        incr count
    }
    if {$count == 0} {
        error "spares: no cell of $prefix"
    }
    return [list [expr {$sum_x / 2 / $count}] [expr {$sum_y / 2 / $count}] $count]
}

proc groups_near {x y} {
    global group_targets reach
    set near 0
    dict for {group target} $group_targets {
        lassign $target group_x group_y
        if {hypot($group_x - $x, $group_y - $y) <= $reach} {
            incr near
        }
    }
    return $near
}

set clamp_x0 [expr {$core_x0 + 20.0}]
set clamp_x1 [expr {$core_x1 - 20.0}]
set clamp_y0 [expr {$region_y0 + 8.0}]
set clamp_y1 [expr {$region_y1 - 8.0}]
set offsets {
    0 0   50 0   -50 0   0 45   0 -45   50 45   -50 -45   50 -45   -50 45
    100 0 -100 0 0 90    0 -90  100 90  -100 -90  100 -90  -100 90
}

# Each new group stands where it serves most of the units still short:
# at a unit's centre, midway between two or at the middle of three, on
# a ring of offsets round that point.
proc candidates {short} {
    global unit_centres
    set points {}
    foreach prefix $short {
        lappend points [lrange [dict get $unit_centres $prefix] 0 1]
    }
    set result {}
    set count [llength $points]
    if {$count == 3} {
        lassign $points first second third
        lappend result [list [expr {([lindex $first 0] + [lindex $second 0] + [lindex $third 0]) / 3}] \
                             [expr {([lindex $first 1] + [lindex $second 1] + [lindex $third 1]) / 3}]]
    }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $points $i] x0 y0
            lassign [lindex $points $j] x1 y1
            lappend result [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
    }
    return [concat $result $points]
}

set link_report {}
foreach {link prefixes} $units_of_link {
    foreach prefix $prefixes {
        dict set unit_centres $prefix [centre_of $prefix]
    }
    set added 0
    while 1 {
        set short {}
        set sum_x 0.0
        set sum_y 0.0
        foreach prefix $prefixes {
            lassign [dict get $unit_centres $prefix] x y
            if {[groups_near $x $y] < $needed} {
                lappend short $prefix
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
        }
        if {![llength $short]} break
        if {$added >= [llength $offsets] / 2} {
            error "spares: link $link still short of groups near $short"
        }
        set best_x ""
        set best_cover 0
        foreach candidate [candidates $short] {
            lassign $candidate x y
            set cover 0
            foreach prefix $short {
                lassign [dict get $unit_centres $prefix] unit_x unit_y
                if {hypot($unit_x - $x, $unit_y - $y) <= $reach - 60.0} {
                    incr cover
                }
            }
            if {$cover > $best_cover} {
                lassign $candidate best_x best_y
                set best_cover $cover
            }
        }
        set base_x $best_x
        set base_y $best_y
        lassign [lrange $offsets [expr {2 * $added}] [expr {2 * $added + 1}]] offset_x offset_y
        set x [expr {min(max($base_x + $offset_x, $clamp_x0), $clamp_x1)}]
        set y [expr {min(max($base_y + $offset_y, $clamp_y0), $clamp_y1)}]
        set group link$link$added
        lappend spares {*}[add_group $group $x $y]
        dict set group_targets $group [list $x $y]
        incr added
    }
    foreach prefix $prefixes {
        lassign [dict get $unit_centres $prefix] x y count
        lappend link_report [format "%-10s %5d cells  centre %8.2f %8.2f um  groups within %.0f um: %d" \
            $prefix $count $x $y $reach [groups_near $x $y]]
    }
}

# ==================================================================
# Supplies, legalization and marks
# ==================================================================

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

detailed_placement
check_placement -verbose

# The gates and tie cells are kept from every repair. A flop so marked
# stops the tree builder, so the flops are only held in place.
set displacement 0.0
set worst_group ""
foreach inst $spares {
    set master_name [[$inst getMaster] getName]
    if {![is_flop $master_name]} {
        $inst setDoNotTouch 1
    }
    $inst setPlacementStatus FIRM
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# distance of each group's centre from its target
set group_sums {}
foreach inst $spares {
    regexp {^spare_(.+)_[a-z0-9]+$} [$inst getName] -> group
    set box [$inst getBBox]
    dict lappend group_sums $group [list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] \
        [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]]
}
dict for {group centres} $group_sums {
    set sum_x 0.0
    set sum_y 0.0
    foreach centre $centres {
        set sum_x [expr {$sum_x + [lindex $centre 0]}]
        set sum_y [expr {$sum_y + [lindex $centre 1]}]
    }
    lassign [dict get $group_targets $group] target_x target_y
    set offset [expr {hypot($sum_x / [llength $centres] - $target_x, $sum_y / [llength $centres] - $target_y)}]
    if {$offset > $displacement} {
        set displacement $offset
        set worst_group $group
    }
}

# ==================================================================
# Reports
# ==================================================================

estimate_parasitics -placement
check_constraints
save_stage spares

set counts {}
foreach inst $spares {
    dict incr counts [[$inst getMaster] getName]
}
set cells 0
set area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    incr cells
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set groups [dict size $group_targets]

set summary [open $flow_dir/spares_summary.txt w]
puts $summary [format "%-28s %d" "spare groups" $groups]
puts $summary [format "%-28s %d" "spare cells" [llength $spares]]
puts $summary [format "%-28s %.2f%% of %d placed cells" "spare share" [expr {100.0 * [llength $spares] / $cells}] $cells]
puts $summary [format "%-28s %.1f um (%s)" "worst group offset" $displacement $worst_group]
puts $summary [format "%-28s %.1f%%" "utilization" [expr {100.0 * $area / $core_area}]]
dict for {master count} $counts {
    puts $summary [format "  %-26s %d" $master $count]
}
foreach line $link_report {
    puts $summary "  $line"
}
foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    puts $summary [format "%-28s %.3f ns" "worst setup slack" [expr {[$path slack] * 1e9}]]
}
puts $summary [format "%-28s %d s" "runtime" [expr {[clock seconds] - $start}]]
close $summary
