# ------------------------------------------------------------------
# synth.tcl  Synthesis of the frame switch at the slow corner
# ------------------------------------------------------------------

set platform   $::env(PLATFORM_DIR)
set out        $::env(SYNTH_DIR)
set sram       RM_IHPSG13_1P_512x64_c2_bm_bist

# ==================================================================
# Libraries and wires
# ==================================================================

# The cell library goes first because it sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
flow_source $platform/setRC.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(THREADS)

# ==================================================================
# Design
# ==================================================================

# NUM_VC from the environment overrides the RTL default (cell-count runs)
set parameters {}
if {[info exists ::env(NUM_VC)] && $::env(NUM_VC) ne ""} {
    lappend parameters -parameter NUM_VC=$::env(NUM_VC)
}
read_rtl -top fsw {*}$parameters -ignore_assertions {*}$::env(RTL_FILES)

# Registers keep their names and polarity so that the equivalence and
# sign-off checks can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Synthesis times late paths 5% slower than layout does, which leaves room
# for the wires and repairs that placement adds.
set_timing_derate -late 1.10 -cell_delay

# ==================================================================
# Build
# ==================================================================

synthesize -stages $out/stages

write_netlist $out/fsw.v
report_results              > $out/results.txt
report_cell_usage           > $out/cells.txt
report_checks -path_count 4 > $out/paths.txt

# cell count without buffers and inverters
set total   0
set buffers 0
foreach cell [get_cells *] {
    incr total
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        incr buffers
    }
}
set count [open $out/count.txt w]
puts $count "cells            $total"
puts $count "without_buffers  [expr {$total - $buffers}]"
close $count
