# ------------------------------------------------------------------
# handoff_abstract.tcl  Block abstract, netlist and nominal parasitics
# ------------------------------------------------------------------

set platform    $::env(PLATFORM_DIR)
set flow_dir    $::env(FLOW_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir    $::env(HANDOFF_WORK)

read_db $flow_dir/final.odb

# ==================================================================
# Abstract
# ==================================================================

# Every layer that the block uses is blocked over the whole outline, so
# the chip router crosses the block on TopMetal2 alone and joins the pins
# where they lie.
write_abstract_lef -bloat_occupied_layers $handoff_dir/fsw.lef

# ==================================================================
# Netlist
# ==================================================================

write_verilog $handoff_dir/fsw.v

# ==================================================================
# Parasitics
# ==================================================================

# The kit's rules are nominal. Each corner's file is scaled from this one
# afterwards, so the extraction runs once.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work_dir/fsw_nominal.spef
