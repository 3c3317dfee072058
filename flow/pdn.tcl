# ------------------------------------------------------------------
# pdn.tcl  Power grid with SRAM straps and TopMetal1 pins
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage floorplan

# ==================================================================
# Supply nets
# ==================================================================

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==================================================================
# Core grid
# ==================================================================

# The rails join the TopMetal1 straps, which are the block's supply pins.
# Metal5 straps over the rows would only block the via stacks, since they
# run parallel to the rails, so Metal5 is used over the SRAMs alone.
# TopMetal2 is left to chip power.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -pitch 7.56 -offset 0    -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ==================================================================
# SRAM grid
# ==================================================================

# The SRAM supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 bars. Metal5
# straps 20 um apart cross all of them, the periphery's VDD! included.
define_pdn_grid -macro -name sram -cells $sram -voltage_domains CORE -halo {10 10 10 10}
add_pdn_stripe  -grid sram -layer Metal5 -width 2.20 -pitch 20.0 -offset 4.0 -spacing 7.8
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ==================================================================
# Checks
# ==================================================================

# Every supply pin must be on its net and every net must reach its pins.
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage pdn
