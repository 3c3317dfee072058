# ------------------------------------------------------------------
# tools.mk  Command lines of synthesis, layout and proof
# ------------------------------------------------------------------

SYNTHESIS   := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR   := poppy
EQUIVALENCE := eqcheck

# Commands that a full build checks for before it starts
TOOL_COMMANDS := $(SYNTHESIS) $(LAYOUT_TOOL) $(SIMULATOR) $(EQUIVALENCE)

# Cells that synthesis must not choose: the flow swaps in scan flops and
# lockup latches itself, and fill, decap and antenna cells are placed.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* \
                  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*

# ==================================================================
# Synthesis
# ==================================================================

SYNTH_COMMAND = DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(SYNTHESIS) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1

# ==================================================================
# Layout
# ==================================================================

# layout_command STAGE
layout_command = $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1

# eco_command FLOW_DIR, CONE, START_DB, PREFIX, FILLER_PREFIX, JOIN, REPAIR:
# the ECO script edits the routed database START_DB into FLOW_DIR.
eco_command = ECO_FLOW_DIR=$(1) ECO_CONE=$(2) ECO_START=$(3) ECO_PREFIX=$(4) ECO_FILLER_PREFIX=$(5) ECO_JOIN=$(6) ECO_REPAIR=$(7) \
    $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) flow/eco.tcl > $(1)/eco.log 2>&1

# eco_spares_command FLOW_DIR, EDITS, START_DB, THREADS: the metal-only ECO
# script connects spare cells of the routed database START_DB.
eco_spares_command = ECO_FLOW_DIR=$(1) ECO_EDITS=$(2) ECO_START=$(3) \
    $(LAYOUT_TOOL) -exit -no_init -threads $(4) flow/eco_spares.tcl > $(1)/eco.log 2>&1

# ==================================================================
# Equivalence
# ==================================================================

EQUIV_REFERENCE_COMMAND = $(SYNTHESIS) ref --top fsw --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    --lib $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    --remove-port scan_out --ignore-assertions -o $(EQUIV_DIR)/work/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1
# The checker refuses paths through a link, and build/ is one.
EQUIV_COMMAND = ( cd "$$(realpath $(EQUIV_DIR))" && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 )
# Exit status of a proof that found a difference. Any other non-zero
# status is no answer, which fails as well.
EQUIV_DIFFERS := 1

# ==================================================================
# Simulation and timing reports
# ==================================================================

# sim_command FILE_LIST, TOP, LOG, PLUSARGS
sim_command = timeout 900 $(SIMULATOR) sim -f $(1) --top $(2) --timescale 1ns/1ps $(4) > $(3) 2>&1

# sim_timed_command FILE_LIST, TOP, LOG, PLUSARGS, SECONDS: one thread
sim_timed_command = timeout $(5) $(SIMULATOR) sim -f $(1) --top $(2) --timescale 1ns/1ps --threads 1 --build-threads 1 \
    $(4) > $(3) 2>&1

# report_command SCRIPT, LOG
report_command = timeout 1800 $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1

# ==================================================================
# Hand-off views
# ==================================================================

# view_command SCRIPT, LOG
view_command = timeout 600 $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1
