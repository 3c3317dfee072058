# ------------------------------------------------------------------
# handoff_abstract.tcl  Block abstract and netlist
# ------------------------------------------------------------------

set flow_dir    $::env(FLOW_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir    $::env(HANDOFF_WORK)

read_db $flow_dir/final.odb

# ==================================================================
# Abstract
# ==================================================================

# Every signal layer is blocked over the whole outline, so the chip
# router crosses the block on TopMetal2 alone and joins the pins where
# they lie.
write_abstract_lef -bloat_occupied_layers $work_dir/fsw_bloated.lef

# The writer blocks TopMetal1 too, over the supply straps that are the
# block's power pins. Only Metal1 to Metal5 stay blocked, so the chip's
# TopMetal2 straps can drop vias onto every TopMetal1 pin.
set blocked {Metal1 Metal2 Metal3 Metal4 Metal5}
set source [open $work_dir/fsw_bloated.lef]
set target [open $handoff_dir/fsw.lef w]
set inside 0
set keep 1
while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
        set inside 0
        set keep 1
    } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set keep [expr {$layer in $blocked}]
    }
    if {$keep} {
        puts $target $line
    }
}
close $source
close $target

# ==================================================================
# Netlist
# ==================================================================

write_verilog $handoff_dir/fsw.v
