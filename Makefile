# ------------------------------------------------------------------
# Makefile  Frame switch build from RTL through placement
# ------------------------------------------------------------------

BUILD        ?= build
SYNTH_DIR    ?= $(BUILD)/synth
FLOW_DIR     ?= $(BUILD)/flow
EQUIV_DIR    ?= $(BUILD)/equivalence
CHECK_DIR    ?= $(BUILD)/check
RTL_FILES    ?= $(sort $(wildcard rtl/*.v))
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
THREADS      ?= 8

SDC_FILE     := constraints/func.sdc
NETLIST      := $(SYNTH_DIR)/fsw.v

export SYNTH_DIR FLOW_DIR RTL_FILES PLATFORM_DIR THREADS SDC_FILE NETLIST

include tools/tools.mk

# ==================================================================
# Stages
# ==================================================================

# Each stage keeps a hash of its command and of its inputs' content, and
# runs again only when that hash changes. A failed stage leaves no stamp.
# stage STAMP, INPUTS, COMMAND
define stage
	@mkdir -p $(dir $(1))
	@sum=$$( { echo '$(3)'; sha256sum $(2); } | sha256sum | cut -c1-64 ); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$sum" ]; then \
	    echo "$(notdir $(basename $(1))): inputs unchanged"; \
	else \
	    rm -f $(1); \
	    echo "$(notdir $(basename $(1))): running"; \
	    $(3) || { echo "$(notdir $(basename $(1))): FAILED, see the log beside it"; exit 1; }; \
	    echo $$sum > $(1); \
	fi
endef

.PHONY: synth floorplan pdn place shift cts route eco pins picture \
        check-floorplan test-check-floorplan early equivalence ci-flow ci clean

SRAM_VIEW  := $(FLOW_DIR)/views/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
FLOW_SETUP := flow/setup.tcl $(SDC_FILE) $(SRAM_VIEW)

synth:
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL"; exit 1; }
	$(call stage,$(SYNTH_DIR)/synth.stamp,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILE),$(SYNTH_COMMAND))
	@cat $(SYNTH_DIR)/count.txt

floorplan: synth pins $(SRAM_VIEW)
	$(call stage,$(FLOW_DIR)/floorplan.stamp,$(NETLIST) $(FLOW_SETUP) flow/floorplan.tcl constraints/pins.tcl,$(call layout_command,floorplan))

pdn: floorplan
	$(call stage,$(FLOW_DIR)/pdn.stamp,$(FLOW_DIR)/floorplan.odb $(FLOW_SETUP) flow/pdn.tcl,$(call layout_command,pdn))

place: pdn
	$(call stage,$(FLOW_DIR)/place.stamp,$(FLOW_DIR)/pdn.odb $(FLOW_SETUP) flow/place.tcl flow/scan.tcl,$(call layout_command,place))
	@cat $(FLOW_DIR)/place_summary.txt

# Scan-mode constraints read and timed on the placed design
shift: place
	$(call stage,$(FLOW_DIR)/shift.stamp,$(FLOW_DIR)/place.odb $(FLOW_SETUP) constraints/shift.sdc flow/shift.tcl,$(call layout_command,shift))
	@cat $(FLOW_DIR)/shift_summary.txt

# Clock tree, routing and ECO stages follow place in the same pattern,
# each reading the database of the stage before it.
cts route eco:
	@echo "$@: not part of this flow yet"; exit 1

# ==================================================================
# Picture
# ==================================================================

picture: place
	PICTURE_DEF=$(abspath $(FLOW_DIR)/place.def) PICTURE_PNG=$(abspath $(FLOW_DIR)/place.png) \
	    QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$(id -u) \
	    openroad -no_init -exit scripts/layout_picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	@test -s $(FLOW_DIR)/place.png && echo "picture: $(FLOW_DIR)/place.png"

# ==================================================================
# Views and pin order
# ==================================================================

# The kit's SRAM view limits its data outputs to 6.4e-14 pF, a unit slip
# for the 0.064 pF at the end of their delay tables. Repair works from a
# copy with that limit, since no load meets the original.
$(SRAM_VIEW): $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@
	@grep -q 'max_capacitance  : 0.064' $@

pins: constraints/pins.tcl

constraints/pins.tcl: constraints/pins.txt scripts/pin_order.tcl
	tclsh scripts/pin_order.tcl constraints/pins.txt $@

# ==================================================================
# Checks
# ==================================================================

# layout_check DEF, REPORT
layout_check = CHECK_DEF=$(1) CHECK_NETLIST=$(NETLIST) openroad -no_init -exit scripts/check_floorplan.tcl > $(2) 2>&1

check-floorplan: place
	@mkdir -p $(CHECK_DIR)
	@$(call layout_check,$(FLOW_DIR)/place.def,$(CHECK_DIR)/floorplan.txt); status=$$?; \
	grep -E '^(PASS|FAIL|INFO|check_floorplan|Error)' $(CHECK_DIR)/floorplan.txt; exit $$status

# The floorplan check must reject a placement with one SRAM turned.
test-check-floorplan: place
	@mkdir -p $(CHECK_DIR)
	tclsh tests/cases/turned_sram.tcl $(FLOW_DIR)/place.def $(CHECK_DIR)/turned_sram.def
	@if $(call layout_check,$(CHECK_DIR)/turned_sram.def,$(CHECK_DIR)/turned_sram.txt); then \
	    echo "test-check-floorplan: FAILED, a turned SRAM passed"; exit 1; \
	elif grep -q "^FAIL  SRAM orientation" $(CHECK_DIR)/turned_sram.txt; then \
	    echo "test-check-floorplan: turned SRAM caught"; \
	else \
	    echo "test-check-floorplan: FAILED, check failed for another reason"; exit 1; \
	fi

# ==================================================================
# Sign-off early check and equivalence
# ==================================================================

early: place
	signoff run signoff/fsw.toml --early $(FLOW_DIR)/place.def --out $(BUILD)/signoff/fsw.early

equivalence: place
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/work
	$(EQUIV_REFERENCE_COMMAND)
	tclsh scripts/drop_scan_out.tcl $(FLOW_DIR)/place.v $(EQUIV_DIR)/work/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/work/stages
	sed 's#@PLATFORM_DIR@#$(PLATFORM_DIR)#g' tools/equivalence.yaml > $(EQUIV_DIR)/job.yaml
	@$(EQUIV_COMMAND); status=$$?; tail -5 $(EQUIV_DIR)/equivalence.log; \
	test $$status -eq 0 || { echo "equivalence: FAILED (exit $$status)"; exit 1; }

# ==================================================================
# CI
# ==================================================================

ci-flow: place shift picture check-floorplan test-check-floorplan early equivalence

ci: ci-flow

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIV_DIR) $(CHECK_DIR)
