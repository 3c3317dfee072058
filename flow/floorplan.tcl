# ------------------------------------------------------------------
# floorplan.tcl  Outline, SRAM strips, pins and scan flops
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage ""

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ==================================================================
# Outline
# ==================================================================

# The outline was fixed at RTL freeze: the frozen netlist's cells and SRAMs
# at 52% of a core three times as wide as it is high, rounded to sites and
# rows. Later RTL changes keep it, so the utilization is only reported.
set site_width  0.48
set row_height  3.78
set core_width  3558.24
set core_height 1186.92

# Die margins of whole sites and rows keep the core on the cell grid.
set margin_x    10.08
set margin_y    11.34

set cell_area  0.0
set macro_area 0.0
set srams      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $sram} {
            lappend srams $inst
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

if {[llength $srams] != 8} {
    error "found [llength $srams] SRAMs, expected 8"
}

# SRAM strip geometry
set sram_master [[lindex $srams 0] getMaster]
set sram_width  [expr {[$sram_master getWidth]  / double($units)}]
set sram_height [expr {[$sram_master getHeight] / double($units)}]
set gap         40.0
set halo        20.0
set edge_margin 15.0
set strip_width [expr {4 * $sram_width + 3 * $gap}]
set row_needed  [expr {$strip_width + 2 * $edge_margin}]
if {$core_width < $row_needed} {
    error "core of $core_width um is narrower than an SRAM strip ($row_needed um)"
}

set die_width  [expr {$core_width  + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "outline: core %.2f x %.2f um, cells %.0f um2, SRAMs %.0f um2, utilization %.1f%%" \
    $core_width $core_height $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ==================================================================
# Tracks
# ==================================================================

# Tracks on the cells' grid: 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ==================================================================
# SRAM strips
# ==================================================================

# The strips stand at the south and north core edges with their pins
# facing inward, so that all logic shares one region between them and no
# strip stands across the data flow. The width left over is shared by
# five equal gaps, two at the core edges, which carry the pins.
set gap         [expr {($core_width - 4 * $sram_width) / 5.0}]
set south_y     0.0
set north_y     [expr {floor(($core_height - $sram_height) / $row_height) * $row_height}]
set strip_x     $gap

proc sram_named {pattern} {
    global srams
    foreach inst $srams {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no SRAM matches $pattern"
}

# Each entry: instance pattern, slot in the strip, strip, orientation.
# Every SRAM's pins face the logic region (R0 pins south, MX pins north).
set south_strip {
    {*u_queue_a*u_bank1* 0 south MX}
    {*u_queue_l*u_bank0* 1 south MX}
    {*u_queue_l*u_bank1* 2 south MX}
    {*u_queue_b*u_bank1* 3 south MX}
}
set north_strip {
    {*u_link_a*u_replay* 0 north R0}
    {*u_queue_a*u_bank0* 1 north R0}
    {*u_queue_b*u_bank0* 2 north R0}
    {*u_link_b*u_replay* 3 north R0}
}
set core_x0 $margin_x
set core_y0 $margin_y

set strip_members(south) {}
set strip_members(north) {}
foreach entry [concat $south_strip $north_strip] {
    lassign $entry pattern slot strip orientation
    set inst [sram_named $pattern]
    set x [expr {$strip_x + $slot * ($sram_width + $gap)}]
    set y [expr {$strip eq "south" ? $south_y : $north_y}]
    set x [expr {$core_x0 + round($x / $site_width) * $site_width}]
    set y [expr {$core_y0 + round($y / $row_height) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend strip_members($strip) $inst
}

# Halos keep cells 20 um from every SRAM edge.
cut_rows -halo_width_x $halo -halo_width_y $halo
set margin [expr {round($halo * $units)}]
foreach inst $srams {
    odb::dbBox_create $inst $margin $margin $margin $margin
}

# Soft blockages in the gaps between neighbours of a strip keep the
# placer from packing logic where the north-south buses pass.
foreach strip {south north} {
    foreach west [lrange $strip_members($strip) 0 end-1] east [lrange $strip_members($strip) 1 end] {
        set left  [$west getBBox]
        set right [$east getBBox]
        set blockage [odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
        $blockage setSoft
    }
}

# ==================================================================
# Pins
# ==================================================================

# Gaps of the south strip, by name, for the pin anchors, and every gap
# of the north strip from the west (north_gap0 to north_gap4).
foreach name {gap_west gap_centre gap_east} west [lrange $strip_members(south) 0 end-1] east [lrange $strip_members(south) 1 end] {
    set anchor($name) [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2.0 / $units}]
}
set edges [list [expr {round($core_x0 * $units)}]]
foreach inst $strip_members(north) {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}
lappend edges [expr {round(($core_x0 + $core_width) * $units)}]
foreach {west east} $edges index {0 1 2 3 4} {
    set anchor(north_gap$index) [expr {($west + $east) / 2.0 / $units}]
}

source [file dirname [info script]]/../constraints/pins.tcl
set pin_pitch 0.96
foreach group $pin_groups {
    lassign $group edge where offset pins
    if {[info exists anchor($where)]} {
        set centre $anchor($where)
    } else {
        set centre [expr {$where * $die_width}]
    }
    set x [expr {$centre + $offset - ([llength $pins] - 1) * $pin_pitch / 2.0}]
    set y [expr {$edge eq "north" ? $die_height : 0.0}]
    foreach pin $pins {
        set x [expr {round($x / 0.48) * 0.48}]
        place_pin -pin_name $pin -layer Metal4 -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $pin_pitch}]
    }
}

# ==================================================================
# Scan flops
# ==================================================================

# Each flop is replaced by its scan twin under the same name, so that the
# timed netlist carries the scan mux. The chains are stitched after the
# first placement; until then each scan data pin reads its own output.
set twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $twins $name]} continue
    set master [$db findMaster [dict get $twins $name]]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $inst_name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    [$twin findITerm SCD] connect [dict get $connections Q]
    incr swapped
}
puts "scan: $swapped flops replaced by their scan twins"

# ==================================================================
# Checks
# ==================================================================

# Every SRAM lies inside the core, on the manufacturing grid and clear of
# the others.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set boxes {}
foreach inst $srams {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "SRAM $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "SRAM $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            error "SRAM $name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

read_constraints $constraint
check_constraints
save_stage floorplan
