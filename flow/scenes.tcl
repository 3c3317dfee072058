# ------------------------------------------------------------------
# scenes.tcl  Both modes at the slow and fast corners
# ------------------------------------------------------------------

set shift_constraint constraints/shift.sdc

# ==================================================================
# Fast-corner views
# ==================================================================

# The SRAM's fast view is the run-time copy with its output load limit
# mended, as for the slow one.
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $flow_dir/views/${sram}_fast_1p32V_m55C.lib

# ==================================================================
# Modes
# ==================================================================

# Each mode has its own constraint file. The functional mode stays the
# mode of commands, so that reports without a scene read it.
proc read_modes {} {
    foreach {mode file} [list func $::constraint shift $::shift_constraint] {
        set_mode $mode
        read_constraints $file
    }
    set_mode func
}

read_modes

# ==================================================================
# Scenes
# ==================================================================

set slow_views [list sg13g2_stdcell_slow_1p08V_125C ${sram}_slow_1p08V_125C]
set fast_views [list sg13g2_stdcell_fast_1p32V_m40C ${sram}_fast_1p32V_m55C]

define_scene func_slow  -mode func  -liberty $slow_views
define_scene func_fast  -mode func  -liberty $fast_views
define_scene shift_slow -mode shift -liberty $slow_views
define_scene shift_fast -mode shift -liberty $fast_views
set_mode func

set scenes {func_slow func_fast shift_slow shift_fast}

# ==================================================================
# Wire estimates by corner
# ==================================================================

# The kit's estimates are nominal. The slow scenes take 12% more
# capacitance and the fast scenes 12% less, as the extraction corners
# that sign-off derives from the kit's nominal rules.
proc scale_wire_rc {scene scale} {
    set file [open $::platform/setRC.tcl]
    set lines [split [read $file] "\n"]
    close $file
    foreach line $lines {
        if {![regexp {^(set_layer_rc|set_wire_rc)\s} $line]} continue
        set words [regexp -all -inline {\S+} $line]
        set scaled {}
        foreach word $words previous [concat {{}} [lrange $words 0 end-1]] {
            if {$previous eq "-capacitance"} {
                set word [expr {$word * $scale}]
            }
            lappend scaled $word
        }
        {*}$scaled -corner $scene
    }
}

foreach scene $scenes {
    scale_wire_rc $scene [expr {[string match *slow $scene] ? 1.12 : 0.88}]
}

# ==================================================================
# Reports by scene
# ==================================================================

# Worst and total negative slack of every scene, setup and hold, as
# table rows
proc scene_slack_rows {} {
    set rows {}
    foreach name $::scenes {
        set scene [sta::find_scene $name]
        foreach delay {max min} check {setup hold} {
            lappend rows [format "%-12s %-6s WNS %8.3f ns  TNS %10.3f ns" $name $check \
                [expr {[sta::worst_slack_scene $scene $delay] * 1e9}] \
                [expr {[sta::total_negative_slack_scene_cmd $scene $delay] * 1e9}]]
        }
    }
    return $rows
}
