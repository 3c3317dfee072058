# ------------------------------------------------------------------
# handoff_parasitics.tcl  Nominal parasitics of the routed layout
# ------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set work_dir $::env(HANDOFF_WORK)
set sram     RM_IHPSG13_1P_512x64_c2_bm_bist

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_def $flow_dir/final.def

# Vias take the technology LEF's resistance, which the extraction rules
# leave out.
foreach layer {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    if {[[[ord::get_db_tech] findLayer $layer] getResistance] <= 0} {
        error "no resistance for $layer in the technology LEF"
    }
}

# The kit's rules are nominal. Each corner's file is scaled from this one
# afterwards, so the extraction runs once.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work_dir/fsw_nominal.spef
