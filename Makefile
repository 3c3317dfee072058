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

.PHONY: synth floorplan pdn place spares shift cts global-route route gds test-gds signoff release eco pins pin-table test-pin-table readme-picture picture \
        check-floorplan test-check-floorplan early equivalence test-equivalence ci-flow ci clean \
        ci-function ci-eco ci-own ci-release2 ci-function3 ci-release3 model

SRAM_VIEW      := $(FLOW_DIR)/views/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
SRAM_FAST_VIEW := $(FLOW_DIR)/views/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
FLOW_SETUP     := flow/setup.tcl $(SDC_FILE) $(SRAM_VIEW)
SCENES         := flow/scenes.tcl constraints/shift.sdc $(SRAM_FAST_VIEW)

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

# Release 2.0 (SPARES=1) places its spare cells after placement, and the
# tree starts from the database that step wrote.
SPARES ?= 0
ifeq ($(SPARES),1)
CTS_START := spares
else
CTS_START := place
endif
export CTS_START

spares: place
	$(call stage,$(FLOW_DIR)/spares.stamp,$(FLOW_DIR)/place.odb $(FLOW_SETUP) flow/spares.tcl,$(call layout_command,spares))
	@cat $(FLOW_DIR)/spares_summary.txt

cts: $(CTS_START) $(SRAM_FAST_VIEW)
	$(call stage,$(FLOW_DIR)/cts.stamp,$(FLOW_DIR)/$(CTS_START).odb $(FLOW_SETUP) $(SCENES) flow/cts.tcl,$(call layout_command,cts))
	@cat $(FLOW_DIR)/cts_summary.txt

global-route: cts
	$(call stage,$(FLOW_DIR)/groute.stamp,$(FLOW_DIR)/cts.odb $(FLOW_SETUP) $(SCENES) flow/global_route.tcl,$(call layout_command,global_route))
	@cat $(FLOW_DIR)/groute_summary.txt

route: global-route
	$(call stage,$(FLOW_DIR)/route.stamp,$(FLOW_DIR)/groute.odb $(FLOW_SETUP) $(SCENES) flow/route.tcl,$(call layout_command,route))
	@cat $(FLOW_DIR)/route_summary.txt

# GDS from the routed DEF and the kit's cell layouts
PYTHON_EXE ?= python3

gds: route
	$(call stage,$(FLOW_DIR)/gds.stamp,$(FLOW_DIR)/final.def scripts/stream_gds.py,$(PYTHON_EXE) scripts/stream_gds.py $(FLOW_DIR)/final.def $(FLOW_DIR)/fsw.gds $(PLATFORM_DIR) > $(FLOW_DIR)/gds.log 2>&1)
	@tail -1 $(FLOW_DIR)/gds.log

# The GDS check must reject a port that lost its pin shape.
test-gds: gds
	@mkdir -p $(CHECK_DIR)
	python3 tests/cases/unlabelled_pin.py $(FLOW_DIR)/final.def $(CHECK_DIR)/unlabelled_pin.def
	@$(PYTHON_EXE) scripts/stream_gds.py $(CHECK_DIR)/unlabelled_pin.def $(CHECK_DIR)/unlabelled_pin.gds $(PLATFORM_DIR) > $(CHECK_DIR)/unlabelled_pin.txt 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "test-gds: FAILED, a port without its shape passed"; exit 1; \
	elif grep -q "ports without a label" $(CHECK_DIR)/unlabelled_pin.txt; then echo "test-gds: unlabelled port caught"; \
	else echo "test-gds: FAILED, check failed for another reason"; exit 1; fi

# Everything from a clean build, in three chains side by side: release
# 1.0 to GDS with ECO 1 on its routed database and ECO 2 on ECO 1's;
# release 2.0 to GDS with ECO 3 on its routed database, then release 3.0
# to GDS with its views for the comparison and the release 3.1 testbench
# runs on its RTL, which must fail; release 3.1 to GDS. Each chain runs
# the sign-off command on its layouts, the project's own checks, spare
# checks, hand-off views and mutants. The own checks and views run even
# when the sign-off command fails, and any failure fails the target. The
# supply feeds are generated again from each layout, and the sign-off
# command fails if they differ from the committed ones. Each chain writes
# its own log, printed when all have ended, followed by the comparisons
# of each release's views with those of the release before it.
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS  := $(BUILD)/logs

# The sign-off runs of the release 1.x and 3.1 chains take turns on one
# lock, so that no more than two run at once: three at once ran out of
# the machine's 47 GB.
SIGNOFF_LOCK  := $(SIGNOFF_LOGS)/signoff.lock

signoff: prerequisites
	$(MAKE) clean
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: release 1.x, 2.x with 3.0, and 3.1 chains side by side, logs in $(SIGNOFF_LOGS)"
	@status=0; \
	$(MAKE) --no-print-directory signoff-releases-1 > $(SIGNOFF_LOGS)/releases_1.log 2>&1 & first=$$!; \
	{ $(MAKE) --no-print-directory signoff-release-2 > $(SIGNOFF_LOGS)/release_2.log 2>&1; second=$$?; \
	  $(MAKE) --no-print-directory release-30-views > $(SIGNOFF_LOGS)/release_30.log 2>&1 && exit $$second; } & second=$$!; \
	$(MAKE) --no-print-directory signoff-release-3 > $(SIGNOFF_LOGS)/release_3.log 2>&1 & third=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	wait $$third || status=1; \
	$(MAKE) --no-print-directory -k r2-compare-releases r2-port-changes test-port-changes r21-compare-releases r21-port-changes \
	    r3-compare-releases r3-port-changes r3-two-switch-hold test-prerequisites test-python-packages \
	    > $(SIGNOFF_LOGS)/compare.log 2>&1 || status=1; \
	cat $(SIGNOFF_LOGS)/releases_1.log $(SIGNOFF_LOGS)/release_2.log $(SIGNOFF_LOGS)/release_30.log \
	    $(SIGNOFF_LOGS)/release_3.log $(SIGNOFF_LOGS)/compare.log; \
	echo "signoff: verdicts"; \
	grep -h '^SIGNOFF' $(SIGNOFF_LOGS)/releases_1.log $(SIGNOFF_LOGS)/release_2.log $(SIGNOFF_LOGS)/release_3.log; \
	exit $$status

.PHONY: signoff-releases-1 signoff-release-2 signoff-release-3 release-30-views

# Release 1.0 to GDS with ECO 1 on its routed database and ECO 2 on ECO
# 1's
signoff-releases-1:
	$(MAKE) gds
	$(MAKE) power-feeds FEEDS_FILE=$(BUILD)/power/fsw.feeds.toml
	$(MAKE) eco
	$(MAKE) power-feeds FEEDS_FILE=$(BUILD)/power/fsw_eco1.feeds.toml LAYOUT_DEF=$(ECO_DIR)/flow/final.def
	$(MAKE) eco2
	$(MAKE) power-feeds FEEDS_FILE=$(BUILD)/power/fsw_eco2.feeds.toml LAYOUT_DEF=$(ECO2_DIR)/flow/final.def
	status=0; \
	flock $(SIGNOFF_LOCK) signoff run signoff/fsw.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/fsw || status=1; \
	flock $(SIGNOFF_LOCK) signoff run signoff/fsw_eco1.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/fsw_eco1 || status=1; \
	flock $(SIGNOFF_LOCK) signoff run signoff/fsw_eco2.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/fsw_eco2 || status=1; \
	$(MAKE) -k own-checks test-own-checks handoff test-handoff || status=1; \
	$(MAKE) -k eco-own-checks eco-handoff test-compare-releases || status=1; \
	$(MAKE) -k eco2-own-checks eco2-handoff test-eco-rectify test-eco-proof || status=1; \
	$(MAKE) -k two-switch two-switch-before test-two-switch || status=1; \
	exit $$status

# Release 2.0 from synthesis to GDS with ECO 3 on its routed database. Its
# views are compared with release 1.0's once all chains have ended.
signoff-release-2:
	$(MAKE) r2-gds
	$(MAKE) power-feeds FEEDS_FILE=$(BUILD)/power/fsw2.feeds.toml LAYOUT_DEF=$(R2_FLOW_DIR)/final.def
	$(MAKE) eco3
	$(MAKE) power-feeds FEEDS_FILE=$(BUILD)/power/fsw_eco3.feeds.toml LAYOUT_DEF=$(R21_FLOW_DIR)/final.def
	status=0; \
	signoff run signoff/fsw2.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/fsw2 || status=1; \
	signoff run signoff/fsw_eco3.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/fsw_eco3 || status=1; \
	$(MAKE) -k r2-own-checks r2-handoff r2-test-handoff r2-spare-checks || status=1; \
	$(MAKE) -k r21-own-checks r21-handoff r21-test-handoff r21-spare-checks || status=1; \
	$(MAKE) -k two-switch-hold test-two-switch-hold test-two-switch-hold-next eco3-mutants test-eco3-mutants || status=1; \
	exit $$status

# Release 3.1 from its own copy of the sources. Its views are compared
# with release 3.0's and its two-switch hold runs made once all chains
# have ended.
signoff-release-3:
	$(MAKE) r3-gds
	$(MAKE) power-feeds FEEDS_FILE=$(BUILD)/power/fsw3.feeds.toml LAYOUT_DEF=$(R3_FLOW_DIR)/final.def
	status=0; \
	flock $(SIGNOFF_LOCK) signoff run signoff/fsw3.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/fsw3 || status=1; \
	$(MAKE) -k r3-own-checks r3-handoff r3-test-handoff r3-spare-checks || status=1; \
	$(MAKE) --no-print-directory $(R3_BUILD) CHECK_SPARES=1 test-scan-enable || status=1; \
	$(MAKE) -k r3-mutants r3-idle-power r31-runs r31-pairing-before reset-edge || status=1; \
	exit $$status

# Release 3.0 from synthesis to GDS and its views, and the testbench runs
# of release 3.1 on its RTL
release-30-views:
	$(MAKE) r30-gds
	status=0; \
	$(MAKE) -k r30-handoff r31-before test-reset-edge || status=1; \
	exit $$status

# The release run: the same, with the sign-off command's release bars, so
# that nothing may stand open
release: prerequisites
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# ------------------------------------------------------------------
# Prerequisites of a full build, as the README lists them
# ------------------------------------------------------------------

PREREQUISITES  = --command signoff --command openroad --command sta --command verilator --command yosys \
                 --command klayout --command tclsh --command flock \
                 $(foreach tool,$(TOOL_COMMANDS),--command $(tool)) \
                 --module python3:gdstk --module $(PYTHON_EXE):klayout.db \
                 --folder $(PDK_ROOT)/ihp-sg13g2 --folder $(PLATFORM_DIR)

# The Python packages that the project's scripts import and a machine may
# lack (gdstk, for the hand-off GDS check) are pinned in
# python-requirements.txt and installed by pip from PyPI into a folder of
# the build, one for each python3; the scripts that import them, and the
# prerequisites check, find them there through PYTHONPATH. The folder is
# kept by make clean and filled again when the pinned list changes.
PY_REQUIREMENTS := python-requirements.txt
ifndef PY_PACKAGES
PY_PACKAGES := $(abspath $(BUILD))/python/$(or $(shell python3 -c 'import sys; print(sys.implementation.cache_tag)' 2>/dev/null),no-python3)
endif
export PY_PACKAGES
WITH_PY_PACKAGES = PYTHONPATH=$(PY_PACKAGES)$(if $(PYTHONPATH),:$(PYTHONPATH))

.PHONY: prerequisites test-prerequisites python-packages test-python-packages

python-packages:
	@scripts/python_packages.sh $(PY_REQUIREMENTS) $(PY_PACKAGES)

prerequisites: python-packages
	@$(WITH_PY_PACKAGES) scripts/prerequisites.sh $(PREREQUISITES)

# A module that no machine has must stop the check by name.
test-prerequisites: python-packages
	@mkdir -p $(CHECK_DIR)
	@$(WITH_PY_PACKAGES) scripts/prerequisites.sh $(PREREQUISITES) --module python3:no_such_module > $(CHECK_DIR)/prerequisites.txt 2>&1; \
	status=$$?; $(call caught,test-prerequisites,$(CHECK_DIR)/prerequisites.txt,^FAIL  prerequisites: Python module no_such_module)

# A package without its version must stop the install before pip runs.
test-python-packages:
	@mkdir -p $(CHECK_DIR)
	@scripts/python_packages.sh tests/cases/unpinned_requirements.txt $(CHECK_DIR)/python_unpinned > $(CHECK_DIR)/python_packages.txt 2>&1; \
	status=$$?; $(call caught,test-python-packages,$(CHECK_DIR)/python_packages.txt,^FAIL  python-packages: tests/cases/unpinned_requirements.txt: .gdstk. is not pinned)

# ==================================================================
# ECO 1
# ==================================================================

# The release 1.0 sources stay as they are. The ECO patch is applied to a
# fresh copy, which is synthesized with the release script, and the ECO
# script edits the release 1.0 routed database.
ECO_DIR       ?= $(BUILD)/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_PATCH     := eco/fsw_eco1.patch
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_FLOW_DIR  := $(ECO_DIR)/flow
ECO_NETLIST   := $(ECO_SYNTH_DIR)/fsw.v

.PHONY: eco-src eco-synth eco-frozen test-eco-cone test-eco-reuse

eco-src:
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb model tests design.json $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	@python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $(ECO_SRC)/design.json

# RTL_FILES is expanded in the sub-make, once the copy exists.
eco-synth: eco-src
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES='$$(sort $$(wildcard $(ECO_SRC)/rtl/*.v))'

# The cone list compares the new netlist with the release 1.0 layout.
ECO_CONE := $(ECO_FLOW_DIR)/cone.tcl
ECO_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

eco: gds eco-synth
	$(call stage,$(ECO_FLOW_DIR)/cone.stamp,$(FLOW_DIR)/final.v $(FLOW_DIR)/final.def $(NETLIST) $(ECO_NETLIST) scripts/eco_cone.py scripts/scan_chains.py,python3 scripts/eco_cone.py --prefix eco1_ $(FLOW_DIR)/final.v $(FLOW_DIR)/final.def $(NETLIST) $(ECO_NETLIST) $(ECO_CONE) $(ECO_LEFS) > $(ECO_FLOW_DIR)/cone.log 2>&1)
	@grep -E '^(FIGURE|FAIL)|gates reused' $(ECO_FLOW_DIR)/cone.log
	$(call stage,$(ECO_FLOW_DIR)/eco.stamp,$(FLOW_DIR)/final.odb $(ECO_CONE) $(FLOW_SETUP) $(SCENES) flow/eco.tcl,$(call eco_command,$(ECO_FLOW_DIR),$(ECO_CONE),$(FLOW_DIR)/final.odb,eco1_,ECO_FILLER_,nearest))
	$(call stage,$(ECO_FLOW_DIR)/gds.stamp,$(ECO_FLOW_DIR)/final.def scripts/stream_gds.py,$(PYTHON_EXE) scripts/stream_gds.py $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/fsw.gds $(PLATFORM_DIR) > $(ECO_FLOW_DIR)/gds.log 2>&1)
	@tail -1 $(ECO_FLOW_DIR)/gds.log
	@cat $(ECO_FLOW_DIR)/eco_summary.txt

# The frozen except list names the cells that the last ECO run removed.
eco-frozen:
	@python3 scripts/eco_frozen.py signoff/fsw_eco1.toml $(ECO_FLOW_DIR)/removed.txt

# The cone list must refuse a new netlist that adds no register: the
# release 1.0 netlist against its own layout.
test-eco-cone: gds
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/eco_cone.py --prefix eco1_ $(FLOW_DIR)/final.v $(FLOW_DIR)/final.def $(NETLIST) $(NETLIST) $(CHECK_DIR)/same_cone.tcl $(ECO_LEFS) \
	    > $(CHECK_DIR)/same_cone.log 2>&1; \
	status=$$?; $(call caught,test-eco-cone,$(CHECK_DIR)/same_cone.log,^FAIL  eco cone: the new netlist adds no register)

# The cone list must refuse a layout netlist in which a reused gate reads
# other signals: a gate of the last run's reuse list rewired.
test-eco-reuse: eco
	@mkdir -p $(CHECK_DIR)
	@python3 tests/cases/rewired_gate.py $(ECO_FLOW_DIR)/cone.log $(FLOW_DIR)/final.v $(CHECK_DIR)/rewired_final.v
	@python3 scripts/eco_cone.py --prefix eco1_ $(CHECK_DIR)/rewired_final.v $(FLOW_DIR)/final.def $(NETLIST) $(ECO_NETLIST) $(CHECK_DIR)/rewired_cone.tcl $(ECO_LEFS) \
	    > $(CHECK_DIR)/rewired_cone.log 2>&1; \
	status=$$?; $(call caught,test-eco-reuse,$(CHECK_DIR)/rewired_cone.log,^FAIL  eco cone: .* reads other signals in the layout)

# ==================================================================
# ECO 2
# ==================================================================

# The second patch applies to the sources as ECO 1's patch left them, and
# the ECO script edits the release 1.1 routed database that make eco
# rebuilds.
ECO2_DIR       ?= $(BUILD)/eco2
ECO2_SRC       := $(ECO2_DIR)/src
ECO2_PATCH     := eco/fsw_eco2.patch
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_FLOW_DIR  := $(ECO2_DIR)/flow
ECO2_NETLIST   := $(ECO2_SYNTH_DIR)/fsw.v
ECO2_CONE      := $(ECO2_FLOW_DIR)/cone.tcl

.PHONY: eco2 eco2-src eco2-synth eco2-frozen

# The patch is made against ECO 1's copy, whose design description
# already points into that copy.
eco2-src: eco-src
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_DIR)
	@cp -r $(ECO_SRC) $(ECO2_SRC)
	patch -p1 -s -d $(ECO2_SRC) < $(ECO2_PATCH)
	@python3 scripts/eco_design.py $(ECO2_SRC)/design.json $(ECO2_SRC) $(ECO2_SRC)/design.json $(ECO_SRC)

eco2-synth: eco2-src
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_FILES='$$(sort $$(wildcard $(ECO2_SRC)/rtl/*.v))'

# The answer and guard reach the transmitter's word selection and frame
# start, whose next-state logic spreads over the link units, and the
# release 1.1 netlist was synthesized whole, so its gates rarely match the
# new netlist's by structure. The register, clock-gate and macro inputs
# that change are found by a proof against the release 1.1 layout
# netlist, the nets of their new cones that equal layout nets are proved
# so too, and only the rest is copied (runs/14_release_1_2.rst).
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO2_PATCH_INPUTS := $(ECO_FLOW_DIR)/final.v $(ECO_FLOW_DIR)/final.def $(ECO_NETLIST) $(ECO2_NETLIST) $(ECO_LIBERTY) \
                     scripts/eco_distinguish.py scripts/eco_match.py scripts/eco_rectify.py scripts/eco_cone.py \
                     scripts/scan_chains.py
ECO2_CHANGES := $(ECO2_FLOW_DIR)/changes
ECO2_PATCH_COMMAND = python3 scripts/eco_distinguish.py $(ECO_FLOW_DIR)/final.v $(ECO2_NETLIST) $(ECO_LIBERTY) \
        $(ECO2_CHANGES) $(ECO2_CHANGES)/cases.txt $(ECO_LEFS) > $(ECO2_FLOW_DIR)/changes.log 2>&1 && \
    python3 scripts/eco_match.py --states $(ECO2_CHANGES)/cases.txt.names@$(ECO2_CHANGES)/cases.txt \
        $(ECO_FLOW_DIR)/final.v $(ECO2_NETLIST) $(ECO_LIBERTY) $(ECO2_FLOW_DIR)/changes.log $(ECO2_FLOW_DIR)/match \
        $(ECO2_FLOW_DIR)/matches.txt $(ECO_LEFS) > $(ECO2_FLOW_DIR)/match.log 2>&1 && \
    python3 scripts/eco_cone.py --prefix eco2_ --endpoints --changes $(ECO2_FLOW_DIR)/changes.log \
        --matches $(ECO2_FLOW_DIR)/matches.txt $(ECO_FLOW_DIR)/final.v $(ECO_FLOW_DIR)/final.def $(ECO_NETLIST) \
        $(ECO2_NETLIST) $(ECO2_CONE) $(ECO_LEFS) > $(ECO2_FLOW_DIR)/cone.log 2>&1

# proof DIR, NETLIST: every register, clock-gate and macro input of the
# netlist proved equal to the ECO netlist
eco_proof = python3 scripts/eco_distinguish.py --prove $(2) $(ECO2_NETLIST) $(ECO_LIBERTY) $(1) $(1)/cases.txt $(ECO_LEFS)

eco2: eco eco2-synth
	@mkdir -p $(ECO2_FLOW_DIR)
	$(call stage,$(ECO2_FLOW_DIR)/cone.stamp,$(ECO2_PATCH_INPUTS),$(ECO2_PATCH_COMMAND))
	@grep -hE '^(FIGURE|FAIL|PASS)' $(ECO2_FLOW_DIR)/changes.log $(ECO2_FLOW_DIR)/match.log $(ECO2_FLOW_DIR)/cone.log
	$(call stage,$(ECO2_FLOW_DIR)/eco.stamp,$(ECO_FLOW_DIR)/final.odb $(ECO2_CONE) $(FLOW_SETUP) $(SCENES) flow/eco.tcl,$(call eco_command,$(ECO2_FLOW_DIR),$(ECO2_CONE),$(ECO_FLOW_DIR)/final.odb,eco2_,ECO2_FILLER_,leaves,1))
	$(call stage,$(ECO2_FLOW_DIR)/proof.stamp,$(ECO2_FLOW_DIR)/final.v $(ECO2_NETLIST) scripts/eco_distinguish.py,$(call eco_proof,$(ECO2_FLOW_DIR)/proof,$(ECO2_FLOW_DIR)/final.v) > $(ECO2_FLOW_DIR)/proof.log 2>&1)
	@grep -E '^(FIGURE|FAIL|PASS)' $(ECO2_FLOW_DIR)/proof.log
	$(call stage,$(ECO2_FLOW_DIR)/gds.stamp,$(ECO2_FLOW_DIR)/final.def scripts/stream_gds.py,$(PYTHON_EXE) scripts/stream_gds.py $(ECO2_FLOW_DIR)/final.def $(ECO2_FLOW_DIR)/fsw.gds $(PLATFORM_DIR) > $(ECO2_FLOW_DIR)/gds.log 2>&1)
	@tail -1 $(ECO2_FLOW_DIR)/gds.log
	@cat $(ECO2_FLOW_DIR)/eco_summary.txt

# The frozen except list of ECO 2 from the cells that its last run removed
eco2-frozen:
	@python3 scripts/eco_frozen.py signoff/fsw_eco2.toml $(ECO2_FLOW_DIR)/removed.txt

# ==================================================================
# Release 2.0: the release 1.2 function on a new layout with spares
# ==================================================================

# Release 2.0 lays the sources of release 1.2 out again from synthesis,
# with the release 1.0 outline, pins, SRAM places and grid, and places
# spare cells after global placement (flow/spares.tcl). Its copy of the
# sources is its own, so that it can run beside the release 1.x chain,
# whose source steps empty theirs. ECO 2's patch is written against ECO
# 1's copy, whose paths it names, so the copy takes those paths between
# the two patches.
R2_DIR       ?= $(BUILD)/release2
R2_SRC       := $(R2_DIR)/src
R2_SYNTH_DIR := $(R2_DIR)/synth
R2_FLOW_DIR  := $(R2_DIR)/flow
R2_NETLIST   := $(R2_SYNTH_DIR)/fsw.v
# Release 2.0 runs on its own pinned thread count beside the 1.x chain.
R2_THREADS   ?= 6
R2_BUILD      = BUILD=$(R2_DIR) SYNTH_DIR=$(R2_SYNTH_DIR) FLOW_DIR=$(R2_FLOW_DIR) SOURCE_ROOT=$(R2_SRC) \
                RTL_FILES='$$(sort $$(wildcard $(R2_SRC)/rtl/*.v))' THREADS=$(R2_THREADS) SPARES=1

.PHONY: r2-src r2-synth r2-place r2-gds

r2-src:
	@rm -rf $(R2_SRC) && mkdir -p $(R2_SRC)
	@cp -r rtl tb model tests design.json $(R2_SRC)/
	patch -p1 -s -d $(R2_SRC) < $(ECO_PATCH)
	@python3 scripts/eco_design.py $(R2_SRC)/design.json $(ECO_SRC) $(R2_SRC)/design.json
	patch -p1 -s -d $(R2_SRC) < $(ECO2_PATCH)
	@python3 scripts/eco_design.py $(R2_SRC)/design.json $(R2_SRC) $(R2_SRC)/design.json $(ECO_SRC)

r2-synth: r2-src
	@$(MAKE) --no-print-directory $(R2_BUILD) synth

r2-place: r2-synth
	@$(MAKE) --no-print-directory $(R2_BUILD) spares

r2-gds: r2-synth
	@$(MAKE) --no-print-directory $(R2_BUILD) gds

# Own checks, spare checks and hand-off views of the release 2.0 layout.
# The hand-off carries the spare table too.
.PHONY: r2-own-checks r2-spare-checks r2-handoff r2-compare-releases

r2-own-checks:
	@test -s $(R2_FLOW_DIR)/final.def || { echo "FAIL  release 2.0 own checks: no layout, run make r2-gds"; exit 1; }
	@$(MAKE) --no-print-directory -k $(R2_BUILD) CHECK_SPARES=1 views own-checks

r2-spare-checks:
	@test -s $(R2_FLOW_DIR)/final.def || { echo "FAIL  release 2.0 spare checks: no layout, run make r2-gds"; exit 1; }
	@$(MAKE) --no-print-directory -k $(R2_BUILD) CHECK_SPARES=1 spare-table test-spare-check test-spare-used

# The layout tool times the a22oi_1 on the path from loc_in_valid 29 ps
# faster than OpenSTA does on the same parasitics, so the model's hold
# arc of that port stands up to 27 ps above the routed figure, on the
# safe side (doc/handoff.rst, section 9).
R2_PESSIMISTIC := loc_in_valid:hold:0.030

r2-handoff:
	@test -s $(R2_FLOW_DIR)/final.def || { echo "FAIL  release 2.0 handoff: no layout, run make r2-gds"; exit 1; }
	@$(MAKE) --no-print-directory $(R2_BUILD) spare-table
	@$(MAKE) --no-print-directory $(R2_BUILD) HANDOFF_EXTRA='$(R2_DIR)/report/spare_table.csv' \
	    HANDOFF_PESSIMISTIC='$(R2_PESSIMISTIC)' handoff

# The hand-off bad inputs on a later release's own views.
# handoff_cases BUILD_VARIABLES, PESSIMISTIC: the comparison must take
# that release's pessimistic arcs, or a bad hold model would be caught
# by the loc_in_valid arc alone.
handoff_cases = $(MAKE) --no-print-directory $(1) HANDOFF_PESSIMISTIC='$(2)' test-handoff

.PHONY: r2-test-handoff

r2-test-handoff:
	@$(call handoff_cases,$(R2_BUILD),$(R2_PESSIMISTIC))

r2-compare-releases:
	@$(MAKE) --no-print-directory compare-releases RELEASE_DIR=$(R2_DIR) RELEASE_OPTIONS=--new-layout

# Port timing of release 2.0 against release 1.2, from the hand-off work
# folders of both. A figure file with a line it cannot read must fail.
R2_PORT_CHANGES = python3 scripts/port_changes.py $(ECO2_DIR)/handoff_work/ports

.PHONY: r2-port-changes test-port-changes

r2-port-changes:
	@$(R2_PORT_CHANGES) $(R2_DIR)/handoff_work/ports > $(R2_DIR)/port_changes.txt 2>&1; \
	status=$$?; $(call verdict,$(R2_DIR)/port_changes.txt,port changes)

test-port-changes:
	@mkdir -p $(CHECK_DIR)
	python3 tests/cases/garbled_ports.py $(R2_DIR)/handoff_work/ports $(CHECK_DIR)/garbled_ports
	@$(R2_PORT_CHANGES) $(CHECK_DIR)/garbled_ports > $(CHECK_DIR)/garbled_ports.txt 2>&1; \
	status=$$?; $(call caught,test-port-changes,$(CHECK_DIR)/garbled_ports.txt,^FAIL  port changes: .* unparsed line)

# ==================================================================
# Release 2.1: ECO 3, a link hold register, metal-only on release 2.0
# ==================================================================

# ECO 3's patch is written against the sources that make eco2 writes,
# which release 2.0's copy equals; make eco3 applies it to a copy of its
# own, taken from release 2.0's, so that the release 2.x chain does not
# wait for the release 1.x chain. The ECO edits the rebuilt release 2.0
# routed database with its spare cells and wires only.
R21_DIR       ?= $(BUILD)/release21
R21_SRC       := $(R21_DIR)/src
R21_SYNTH_DIR := $(R21_DIR)/synth
R21_FLOW_DIR  := $(R21_DIR)/flow
R21_NETLIST   := $(R21_SYNTH_DIR)/fsw.v
ECO3_PATCH    := eco/fsw_eco3.patch
R21_BUILD      = BUILD=$(R21_DIR) SYNTH_DIR=$(R21_SYNTH_DIR) FLOW_DIR=$(R21_FLOW_DIR) SOURCE_ROOT=$(R21_SRC) \
                 RTL_FILES='$$(sort $$(wildcard $(R21_SRC)/rtl/*.v))' THREADS=$(R2_THREADS) SPARES=1

.PHONY: eco3-src eco3-synth

eco3-src: r2-src
	@rm -rf $(R21_SRC) && mkdir -p $(R21_DIR)
	@cp -r $(R2_SRC) $(R21_SRC)
	patch -p1 -s -d $(R21_SRC) < $(ECO3_PATCH)
	@python3 scripts/eco_design.py $(R21_SRC)/design.json $(R21_SRC) $(R21_SRC)/design.json $(R2_SRC)

eco3-synth: eco3-src
	@$(MAKE) --no-print-directory $(R21_BUILD) synth

# The ECO finds the register inputs that change by a proof of the
# release 2.0 layout netlist against the new netlist, maps the patch
# onto the nearest unused spares of each type and edits the rebuilt
# release 2.0 routed database with them. The routed netlist, with the
# used spare flops under the names of the registers they hold, is proved
# equal to the new netlist at every register input.
R21_CHANGES   := $(R21_FLOW_DIR)/changes
R21_PLAN      := $(R21_FLOW_DIR)/plan
ECO3_INPUTS   := $(R2_FLOW_DIR)/final.v $(R2_FLOW_DIR)/final.def $(R21_NETLIST) $(ECO_LIBERTY) \
                 scripts/eco_distinguish.py scripts/eco_spares.py scripts/eco_rectify.py scripts/eco_cone.py scripts/scan_chains.py
ECO3_COMMAND   = python3 scripts/eco_distinguish.py $(R2_FLOW_DIR)/final.v $(R21_NETLIST) $(ECO_LIBERTY) \
        $(R21_CHANGES) $(R21_CHANGES)/cases.txt $(ECO_LEFS) > $(R21_FLOW_DIR)/changes.log 2>&1 && \
    python3 scripts/eco_spares.py $(R2_FLOW_DIR)/final.v $(R2_FLOW_DIR)/final.def $(R21_NETLIST) $(ECO_LIBERTY) \
        $(R21_FLOW_DIR)/changes.log $(R21_PLAN) $(ECO_LEFS) > $(R21_FLOW_DIR)/plan.log 2>&1
ECO3_LAYOUT    = FLOW_DIR=$(R2_FLOW_DIR) $(call eco_spares_command,$(R21_FLOW_DIR),$(R21_PLAN)/edits.tcl,$(R2_FLOW_DIR)/final.odb,$(R2_THREADS))
ECO3_PROOF     = python3 scripts/eco_registers.py $(R21_PLAN)/registers.txt $(R21_FLOW_DIR)/final.v $(R21_FLOW_DIR)/proof_netlist.v && \
    python3 scripts/eco_distinguish.py --prove $(R21_FLOW_DIR)/proof_netlist.v $(R21_NETLIST) $(ECO_LIBERTY) \
        $(R21_FLOW_DIR)/proof $(R21_FLOW_DIR)/proof/cases.txt $(ECO_LEFS)

.PHONY: eco3

eco3: eco3-synth
	@test -s $(R2_FLOW_DIR)/final.odb || { echo "FAIL  eco3: no release 2.0 routed database, run make r2-gds"; exit 1; }
	@mkdir -p $(R21_FLOW_DIR)
	$(call stage,$(R21_FLOW_DIR)/plan.stamp,$(ECO3_INPUTS),$(ECO3_COMMAND))
	@grep -hE '^(FIGURE|FAIL|PASS)' $(R21_FLOW_DIR)/changes.log $(R21_FLOW_DIR)/plan.log
	$(call stage,$(R21_FLOW_DIR)/eco.stamp,$(R2_FLOW_DIR)/final.odb $(R21_PLAN)/edits.tcl $(FLOW_SETUP) $(SCENES) flow/eco_spares.tcl,$(ECO3_LAYOUT))
	$(call stage,$(R21_FLOW_DIR)/proof.stamp,$(R21_FLOW_DIR)/final.v $(R21_NETLIST) $(R21_PLAN)/registers.txt scripts/eco_registers.py scripts/eco_distinguish.py,$(ECO3_PROOF) > $(R21_FLOW_DIR)/proof.log 2>&1)
	@grep -E '^(FIGURE|FAIL|PASS)' $(R21_FLOW_DIR)/proof.log
	$(call stage,$(R21_FLOW_DIR)/gds.stamp,$(R21_FLOW_DIR)/final.def scripts/stream_gds.py,$(PYTHON_EXE) scripts/stream_gds.py $(R21_FLOW_DIR)/final.def $(R21_FLOW_DIR)/fsw.gds $(PLATFORM_DIR) > $(R21_FLOW_DIR)/gds.log 2>&1)
	@tail -1 $(R21_FLOW_DIR)/gds.log
	@cat $(R21_FLOW_DIR)/eco_summary.txt

# Each mutant of ECO 3's lines is applied alone to a copy of release
# 2.1's RTL and simulated in the testbench runs and the two-switch hold
# runs. A run that fails on the unchanged copy judges no mutant.
ECO3_MUTANTS     ?= tests/cases/eco3_mutants.txt
ECO3_MUTANT_DIR  ?= $(R21_DIR)/mutants
ECO3_MUTANT_JOBS ?= 6
ECO3_MUTANT_RUNS ?= .

.PHONY: eco3-mutants test-eco3-mutants sim-one

eco3-mutants:
	python3 scripts/eco3_mutants.py --source $(R21_SRC) --work $(ECO3_MUTANT_DIR) --jobs $(ECO3_MUTANT_JOBS) \
	    --runs '$(ECO3_MUTANT_RUNS)' $(ECO3_MUTANTS)

# A mutant of a comment must survive.
test-eco3-mutants:
	@mkdir -p $(ECO3_MUTANT_DIR)
	@python3 scripts/eco3_mutants.py --source $(R21_SRC) --work $(ECO3_MUTANT_DIR)/comment --jobs $(ECO3_MUTANT_JOBS) \
	    --runs '^(workload|two_switch_hold_none)$$' tests/cases/eco3_comment_mutant.txt > $(ECO3_MUTANT_DIR)/comment.txt 2>&1; \
	status=$$?; $(call caught,test-eco3-mutants,$(ECO3_MUTANT_DIR)/comment.txt,^FAIL  eco3 mutants: 1 of 1 survived)

# One simulation of SIM_FILES after the kit's models, for scripts
sim-one:
	@printf '%s\n' $(KIT_MODELS) $(SIM_FILES) > $(SIM_LIST)
	@$(call sim_timed_command,$(SIM_LIST),$(SIM_TOP),$(SIM_LOG),$(SIM_ARGS),$(SIM_SECONDS))

# Own checks, spare checks and hand-off views of the release 2.1 layout,
# with the spares that ECO 3 used
R21_USED := $(R21_FLOW_DIR)/spare_used.txt

.PHONY: r21-own-checks r21-spare-checks r21-handoff r21-test-handoff r21-compare-releases r21-port-changes

r21-own-checks:
	@test -s $(R21_FLOW_DIR)/final.def || { echo "FAIL  release 2.1 own checks: no layout, run make eco3"; exit 1; }
	@$(MAKE) --no-print-directory -k $(R21_BUILD) CHECK_SPARES=1 SPARE_USED=$(R21_USED) views own-checks

r21-spare-checks:
	@test -s $(R21_FLOW_DIR)/final.def || { echo "FAIL  release 2.1 spare checks: no layout, run make eco3"; exit 1; }
	@$(MAKE) --no-print-directory -k $(R21_BUILD) CHECK_SPARES=1 SPARE_USED=$(R21_USED) spare-table test-spare-used

r21-handoff:
	@test -s $(R21_FLOW_DIR)/final.def || { echo "FAIL  release 2.1 handoff: no layout, run make eco3"; exit 1; }
	@$(MAKE) --no-print-directory $(R21_BUILD) SPARE_USED=$(R21_USED) spare-table
	@$(MAKE) --no-print-directory $(R21_BUILD) HANDOFF_EXTRA='$(R21_DIR)/report/spare_table.csv' \
	    HANDOFF_PESSIMISTIC='$(R2_PESSIMISTIC)' handoff

r21-test-handoff:
	@$(call handoff_cases,$(R21_BUILD),$(R2_PESSIMISTIC))

# Release 2.1 keeps release 2.0's abstract, pin order and constraints,
# so its views are compared with release 2.0's in full.
r21-compare-releases:
	@$(MAKE) --no-print-directory compare-releases BUILD=$(R2_DIR) FLOW_DIR=$(R2_FLOW_DIR) RELEASE_DIR=$(R21_DIR)

r21-port-changes:
	@python3 scripts/port_changes.py $(R2_DIR)/handoff_work/ports $(R21_DIR)/handoff_work/ports > $(R21_DIR)/port_changes.txt 2>&1; \
	status=$$?; $(call verdict,$(R21_DIR)/port_changes.txt,port changes)

# ==================================================================
# Release 3.1: release 3.0 with its fixes, on a new layout
# ==================================================================

# The release 3.1 sources are release 2.1's with the clock-gating patch
# of release 3.0 and the fix patches of release 3.1, one for the RTL and
# one for the testbench and reference model. It is laid out anew from
# synthesis, with the outline, pins, grid, constraints and spare cells
# of release 2.0. The folder keeps the name release3 for the release 3
# line.
R3_DIR        ?= $(BUILD)/release3
R3_SRC        := $(R3_DIR)/src
R3_SYNTH_DIR  := $(R3_DIR)/synth
R3_FLOW_DIR   := $(R3_DIR)/flow
R3_NETLIST    := $(R3_SYNTH_DIR)/fsw.v
R3_PATCH      := release3/fsw_r3.patch
R31_RTL_PATCH   := release3/fsw_r31_rtl.patch
R31_BENCH_PATCH := release3/fsw_r31_bench.patch
R3_THREADS    ?= 6
R3_BUILD       = BUILD=$(R3_DIR) SYNTH_DIR=$(R3_SYNTH_DIR) FLOW_DIR=$(R3_FLOW_DIR) SOURCE_ROOT=$(R3_SRC) \
                 RTL_FILES='$$(sort $$(wildcard $(R3_SRC)/rtl/*.v))' THREADS=$(R3_THREADS) SPARES=1

.PHONY: r3-src r3-synth r3-place r3-gds

r3-src:
	@rm -rf $(R3_SRC) && mkdir -p $(R3_SRC)
	@cp -r rtl tb model tests design.json $(R3_SRC)/
	patch -p1 -s -d $(R3_SRC) < $(ECO_PATCH)
	@python3 scripts/eco_design.py $(R3_SRC)/design.json $(ECO_SRC) $(R3_SRC)/design.json
	patch -p1 -s -d $(R3_SRC) < $(ECO2_PATCH)
	@python3 scripts/eco_design.py $(R3_SRC)/design.json $(R3_SRC) $(R3_SRC)/design.json $(ECO_SRC)
	patch -p1 -s -d $(R3_SRC) < $(ECO3_PATCH)
	patch -p1 -s -d $(R3_SRC) < $(R3_PATCH)
	patch -p1 -s -d $(R3_SRC) < $(R31_RTL_PATCH)
	patch -p1 -s -d $(R3_SRC) < $(R31_BENCH_PATCH)

r3-synth: r3-src
	@$(MAKE) --no-print-directory $(R3_BUILD) synth

r3-place: r3-synth
	@$(MAKE) --no-print-directory $(R3_BUILD) spares

r3-gds: r3-synth
	@$(MAKE) --no-print-directory $(R3_BUILD) gds

# Release 3.0, laid out again for the comparison of the views. Its
# sources also take the testbench patch of release 3.1 alone, so that
# the new runs meet the RTL that they were written against.
R30_DIR        ?= $(BUILD)/release30
R30_SRC        := $(R30_DIR)/src
R30_BENCH_SRC  := $(R30_DIR)/bench_src
R30_SYNTH_DIR  := $(R30_DIR)/synth
R30_FLOW_DIR   := $(R30_DIR)/flow
R30_NETLIST    := $(R30_SYNTH_DIR)/fsw.v
R30_BUILD       = BUILD=$(R30_DIR) SYNTH_DIR=$(R30_SYNTH_DIR) FLOW_DIR=$(R30_FLOW_DIR) SOURCE_ROOT=$(R30_SRC) \
                  RTL_FILES='$$(sort $$(wildcard $(R30_SRC)/rtl/*.v))' THREADS=$(R3_THREADS) SPARES=1

.PHONY: r30-src r30-synth r30-gds r30-handoff r31-before

r30-src:
	@rm -rf $(R30_SRC) $(R30_BENCH_SRC) && mkdir -p $(R30_SRC)
	@cp -r rtl tb model tests design.json $(R30_SRC)/
	patch -p1 -s -d $(R30_SRC) < $(ECO_PATCH)
	@python3 scripts/eco_design.py $(R30_SRC)/design.json $(ECO_SRC) $(R30_SRC)/design.json
	patch -p1 -s -d $(R30_SRC) < $(ECO2_PATCH)
	@python3 scripts/eco_design.py $(R30_SRC)/design.json $(R30_SRC) $(R30_SRC)/design.json $(ECO_SRC)
	patch -p1 -s -d $(R30_SRC) < $(ECO3_PATCH)
	patch -p1 -s -d $(R30_SRC) < $(R3_PATCH)
	@cp -r $(R30_SRC) $(R30_BENCH_SRC)
	patch -p1 -s -d $(R30_BENCH_SRC) < $(R31_BENCH_PATCH)

r30-synth: r30-src
	@$(MAKE) --no-print-directory $(R30_BUILD) synth

r30-gds: r30-synth
	@$(MAKE) --no-print-directory $(R30_BUILD) gds

r30-handoff:
	@test -s $(R30_FLOW_DIR)/final.def || { echo "FAIL  release 3.0 handoff: no layout, run make r30-gds"; exit 1; }
	@$(MAKE) --no-print-directory $(R30_BUILD) spare-table
	@$(MAKE) --no-print-directory $(R30_BUILD) HANDOFF_EXTRA='$(R30_DIR)/report/spare_table.csv' \
	    HANDOFF_PESSIMISTIC='$(R2_PESSIMISTIC)' handoff

# Own checks, spare checks and hand-off views of the release 3.1 layout
.PHONY: r3-own-checks r3-spare-checks r3-handoff r3-test-handoff r3-compare-releases r3-port-changes

r3-own-checks:
	@test -s $(R3_FLOW_DIR)/final.def || { echo "FAIL  release 3.1 own checks: no layout, run make r3-gds"; exit 1; }
	@$(MAKE) --no-print-directory -k $(R3_BUILD) CHECK_SPARES=1 views own-checks

r3-spare-checks:
	@test -s $(R3_FLOW_DIR)/final.def || { echo "FAIL  release 3.1 spare checks: no layout, run make r3-gds"; exit 1; }
	@$(MAKE) --no-print-directory -k $(R3_BUILD) CHECK_SPARES=1 spare-table test-spare-check test-spare-used

r3-handoff:
	@test -s $(R3_FLOW_DIR)/final.def || { echo "FAIL  release 3.1 handoff: no layout, run make r3-gds"; exit 1; }
	@$(MAKE) --no-print-directory $(R3_BUILD) spare-table
	@$(MAKE) --no-print-directory $(R3_BUILD) HANDOFF_EXTRA='$(R3_DIR)/report/spare_table.csv' \
	    HANDOFF_PESSIMISTIC='$(R2_PESSIMISTIC)' handoff

r3-test-handoff:
	@$(call handoff_cases,$(R3_BUILD),$(R2_PESSIMISTIC))

# Testbench runs of release 3.1, each with the line that it prints on the
# release 3.0 RTL. In the sign-off bench each follows a run of the same
# kind (+then), since the bench takes at most 12 runs.
R31_RUNS := nack_in_replay:offsets_follow_numbers \
            timeout_count:replay.time-outs.against.ABORT.words.is \
            hold_at_nack:assert_replay_bound \
            restart_ack:without.restart.carries.ack \
            idle_cut:transmitter.rule.violations.at.the.switch \
            init_mark:INIT.written.away.from.the.ALIGN \
            silent_align:first.ALIGN.*cycles.after.the.loss.of.an.up.link \
            lane_reset:rx_rst_n.*alignment.losses.is.[0-9]*,.expected.1 \
            lane_slip:slip.on.lane.*alignment.losses.is.[0-9]*,.expected.1 \
            align_release:inside.an.ALIGN.link.word.*alignment.losses.is.[0-9]*,.expected.1
R31_RUN_DIR := $(R3_DIR)/runs
R31_RUN_JOBS ?= 5

# r31_bench_list SOURCE, LIST: the RTL, the kit's models and the bench
r31_bench_list = printf '%s\n' $(1)/rtl/*.v $(KIT_MODELS) $(addprefix $(1)/,model/fsw_model.sv model/link_peer.sv \
    tb/tb_clock.sv tb/tx_monitor.sv tb/far_end.sv tb/fsw_tb.sv) > $(2)

# r31_run_all SOURCE, FOLDER: every run in the simulator, a line each
r31_run_all = mkdir -p $(2) && $(call r31_bench_list,$(1),$(2)/bench.f) && \
    printf '%s\n' $(foreach run,$(R31_RUNS),$(firstword $(subst :, ,$(run)))) | \
    xargs -P $(R31_RUN_JOBS) -I RUN sh -c '$(call sim_timed_command,$(2)/bench.f,fsw_tb,$(2)/RUN.log,+test=RUN +period_ns=8.695,900); \
        echo "RUN $$?"' > $(2)/status.txt

.PHONY: r31-runs r31-before reset-edge test-reset-edge

# Each run passes on the release 3.1 RTL.
r31-runs:
	@$(call r31_run_all,$(R3_SRC),$(R31_RUN_DIR)/after)
	@failed=0; for entry in $(R31_RUNS); do run=$${entry%%:*}; \
	    if grep -q "^$$run 0$$" $(R31_RUN_DIR)/after/status.txt && grep -q '^BENCH PASS' $(R31_RUN_DIR)/after/$$run.log; then \
	        echo "PASS  release 3.1 run $$run"; \
	    else echo "FAIL  release 3.1 run $$run, see $(R31_RUN_DIR)/after/$$run.log"; failed=1; fi; \
	done; exit $$failed

# Each run fails on the release 3.0 RTL with the line of its fault.
r31-before:
	@$(call r31_run_all,$(R30_BENCH_SRC),$(R31_RUN_DIR)/before)
	@failed=0; for entry in $(R31_RUNS); do run=$${entry%%:*}; line=$${entry#*:}; \
	    if grep -q "^$$run 0$$" $(R31_RUN_DIR)/before/status.txt && grep -q '^BENCH PASS' $(R31_RUN_DIR)/before/$$run.log; then \
	        echo "FAIL  release 3.0 run $$run passed"; failed=1; \
	    elif grep -q "$$line" $(R31_RUN_DIR)/before/$$run.log; then \
	        echo "PASS  release 3.0 run $$run fails: $$(grep -m1 "$$line" $(R31_RUN_DIR)/before/$$run.log | sed 's/^ *//' | cut -c1-120)"; \
	    else echo "FAIL  release 3.0 run $$run failed for another reason, see $(R31_RUN_DIR)/before/$$run.log"; failed=1; fi; \
	done; exit $$failed

# The align_release run fails on the release 3.1 sources with the lane
# pairing of release 3.0 (a held ALIGN word pairs with any later ALIGN
# word), which drops the far end's control words on a clean line.
R31_PAIRING_CASE := tests/cases/unmended_pairing.patch
R31_PAIRING_DIR  := $(R3_DIR)/pairing_before
R31_PAIRING_LINE := control.words.dropped..offset.3..is.[1-9]

.PHONY: r31-pairing-before
r31-pairing-before:
	@test -d $(R3_SRC)/rtl || { echo "FAIL  release 3.1 pairing bad input: no sources, run make r3-src"; exit 1; }
	@rm -rf $(R31_PAIRING_DIR) && mkdir -p $(R31_PAIRING_DIR) && cp -r $(R3_SRC) $(R31_PAIRING_DIR)/src
	@patch -p1 -s -d $(R31_PAIRING_DIR)/src < $(R31_PAIRING_CASE)
	@$(call r31_bench_list,$(R31_PAIRING_DIR)/src,$(R31_PAIRING_DIR)/bench.f)
	@$(call sim_timed_command,$(R31_PAIRING_DIR)/bench.f,fsw_tb,$(R31_PAIRING_DIR)/align_release.log,+test=align_release +period_ns=8.695,900); \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(R31_PAIRING_DIR)/align_release.log; then \
	    echo "FAIL  release 3.1 run align_release passed with the unmended pairing"; exit 1; \
	elif grep -q '$(R31_PAIRING_LINE)' $(R31_PAIRING_DIR)/align_release.log; then \
	    echo "PASS  release 3.1 run align_release fails with the unmended pairing: $$(grep -c '$(R31_PAIRING_LINE)' \
	        $(R31_PAIRING_DIR)/align_release.log) releases, $$(grep -m1 '$(R31_PAIRING_LINE)' $(R31_PAIRING_DIR)/align_release.log | \
	        sed 's/^ *[0-9]* *//' | cut -c1-140)"; \
	else echo "FAIL  release 3.1 run align_release failed for another reason, see $(R31_PAIRING_DIR)/align_release.log"; exit 1; fi

# The core side of every lane and transmit reset changes only on a
# core_clk edge. Release 3.0, whose core side takes the assertion at
# once, is the bad input.
RESET_EDGE_DIR := $(R3_DIR)/reset_edge

# reset_edge_run SOURCE, NAME
reset_edge_run = mkdir -p $(RESET_EDGE_DIR) && \
    printf '%s\n' $(1)/rtl/*.v $(KIT_MODELS) $(1)/tests/reset/reset_edge_tb.sv > $(RESET_EDGE_DIR)/$(2).f && \
    $(call sim_command,$(RESET_EDGE_DIR)/$(2).f,reset_edge_tb,$(RESET_EDGE_DIR)/$(2).log,)

reset-edge:
	@$(call reset_edge_run,$(R3_SRC),release31); \
	status=$$?; $(call verdict,$(RESET_EDGE_DIR)/release31.log,reset edges)

test-reset-edge:
	@$(call reset_edge_run,$(R30_BENCH_SRC),release30); \
	status=$$?; $(call caught,test-reset-edge,$(RESET_EDGE_DIR)/release30.log,^FAIL  reset edges: [1-9][0-9]* of)

# Release 3.1 keeps release 3.0's abstract, pin order and constraints on
# a new layout, whose nets behind the pins give their own antenna figures.
r3-compare-releases:
	@$(MAKE) --no-print-directory compare-releases BUILD=$(R30_DIR) FLOW_DIR=$(R30_FLOW_DIR) RELEASE_DIR=$(R3_DIR) \
	    RELEASE_OPTIONS=--new-layout

r3-port-changes:
	@python3 scripts/port_changes.py $(R30_DIR)/handoff_work/ports $(R3_DIR)/handoff_work/ports > $(R3_DIR)/port_changes.txt 2>&1; \
	status=$$?; $(call verdict,$(R3_DIR)/port_changes.txt,port changes)

# Release 3.0 netlist, with each new clock gate read as the load enable
# that it replaces, against the release 2.1 netlist at every register
# input. Release 3.1 changes the function, so the proof stays with
# release 3.0 and is outside make signoff (make r30-synth eco3-synth
# r3-gate-proof).
R30_GATE_DIR    := $(R30_DIR)/gate_proof
R30_GATE_INPUTS := $(R30_NETLIST) $(R21_NETLIST) $(ECO_LIBERTY) scripts/gate_proof.py scripts/eco_distinguish.py \
                  scripts/eco_cone.py scripts/eco_rectify.py scripts/scan_chains.py
R30_GATE_PROOF   = python3 scripts/gate_proof.py $(R21_NETLIST) $(R30_NETLIST) $(ECO_LIBERTY) $(R30_GATE_DIR) $(ECO_LEFS)

.PHONY: r3-gate-proof test-r3-gate-proof r3-two-switch-hold r3-mutants

r3-gate-proof:
	@test -s $(R30_NETLIST) || { echo "FAIL  gate proof: no release 3.0 netlist, run make r30-synth"; exit 1; }
	@test -s $(R21_NETLIST) || { echo "FAIL  gate proof: no release 2.1 netlist, run make eco3-synth"; exit 1; }
	@mkdir -p $(R30_GATE_DIR)
	$(call stage,$(R30_GATE_DIR)/proof.stamp,$(R30_GATE_INPUTS),$(R30_GATE_PROOF) > $(R30_GATE_DIR)/proof.log 2>&1)
	@grep -E '^(FIGURE|FAIL|PASS)' $(R30_GATE_DIR)/proof.log

# A new gate moved onto another gate's enable must fail the proof.
test-r3-gate-proof:
	@mkdir -p $(R30_GATE_DIR)/moved
	@python3 tests/cases/moved_gate_enable.py $(R21_NETLIST) $(R30_NETLIST) $(R30_GATE_DIR)/moved/fsw.v
	@python3 scripts/gate_proof.py $(R21_NETLIST) $(R30_GATE_DIR)/moved/fsw.v $(ECO_LIBERTY) $(R30_GATE_DIR)/moved $(ECO_LEFS) \
	    > $(R30_GATE_DIR)/moved/proof.log 2>&1; \
	status=$$?; $(call caught,test-r3-gate-proof,$(R30_GATE_DIR)/moved/proof.log,^FAIL  gate proof: .* register inputs differ)

# The two-switch hold runs and their bad inputs on the release 3.1 sources
r3-two-switch-hold:
	@$(MAKE) --no-print-directory -k two-switch-hold test-two-switch-hold test-two-switch-hold-next \
	    TWO_SWITCH_HOLD_SRC=$(R3_SRC) TWO_SWITCH_HOLD_DIR=$(R3_DIR)/two_switch_hold

# Mutants of release 3.1 for the project's own benches, each applied alone
# to a copy of its RTL and simulated in the testbench runs and the
# two-switch hold runs. The select of link B's replay counter stuck at 0
# on every bit must fall to the hold runs' replay counters, and a gate
# enable widened beside its kept load enable must survive.
R3_MUTANTS     ?= tests/cases/r3_mutants.txt
R3_MUTANT_DIR  ?= $(R3_DIR)/mutants
R3_MUTANT_JOBS ?= 4
R3_MUTANT_RUNS ?= .

r3-mutants:
	@mkdir -p $(R3_MUTANT_DIR)
	@python3 scripts/eco3_mutants.py --source $(R3_SRC) --work $(R3_MUTANT_DIR) --jobs $(R3_MUTANT_JOBS) \
	    --runs '$(R3_MUTANT_RUNS)' $(R3_MUTANTS) > $(R3_MUTANT_DIR)/mutants.log 2>&1; \
	grep -vE '^INFO  ' $(R3_MUTANT_DIR)/mutants.log; \
	if grep -qE '^replays_b_select +[^ ]+ +.*two_switch_hold_(long|none)' $(R3_MUTANT_DIR)/mutants.log && \
	   grep -qE '^last_gate_wide +[^ ]+ +survived$$' $(R3_MUTANT_DIR)/mutants.log && \
	   grep -qE '^FAIL  eco3 mutants: 1 of 2 survived: last_gate_wide$$' $(R3_MUTANT_DIR)/mutants.log; then \
	    echo "PASS  r3 mutants: replays_b_select killed in the two-switch hold runs, last_gate_wide survives"; \
	else echo "FAIL  r3 mutants: not the expected verdicts, see $(R3_MUTANT_DIR)/mutants.log"; exit 1; fi

# ------------------------------------------------------------------
# Power with both links up and idle, typical corner
# ------------------------------------------------------------------

# The routed netlist of a release runs in the simulator with the
# testbench's far ends, which bring both links up and then send only
# link-layer words. The window's activity goes to a VCD, which the power
# script reads with the typical Liberty and the hand-off parasitics of
# the same layout.
IDLE_RELEASE       ?= $(R3_DIR)
IDLE_SOURCE        ?= $(IDLE_RELEASE)/src
IDLE_NETLIST       ?= $(IDLE_RELEASE)/flow/final.v
IDLE_SPEF          ?= $(IDLE_RELEASE)/handoff/fsw_typ_1p20V_25C.spef
IDLE_DIR           ?= $(IDLE_RELEASE)/idle_power
IDLE_WINDOW_US     ?= 40
IDLE_THREADS       ?= 4
IDLE_SCOPE         := idle_tb/dut
IDLE_ANNOTATED_MIN := 95
IDLE_BENCH          = $(IDLE_NETLIST) $(KIT_MODELS) $(IDLE_SOURCE)/model/fsw_model.sv $(IDLE_SOURCE)/model/link_peer.sv \
                      $(IDLE_SOURCE)/tb/far_end.sv tests/power/idle_tb.sv

# idle_power_command VCD, NAME: the power script on one VCD
idle_power_command = IDLE_NETLIST=$(IDLE_NETLIST) IDLE_SPEF=$(IDLE_SPEF) IDLE_VCD=$(1) IDLE_SCOPE=$(IDLE_SCOPE) \
    IDLE_ANNOTATED_MIN=$(IDLE_ANNOTATED_MIN) IDLE_UNANNOTATED=$(IDLE_DIR)/$(2)_unannotated.txt \
    timeout 1200 sta -no_init -no_splash -threads $(IDLE_THREADS) -exit scripts/idle_power.tcl > $(IDLE_DIR)/$(2).log 2>&1

.PHONY: idle-power test-idle-power r21-idle-power r3-idle-power

idle-power:
	@for file in $(IDLE_BENCH) $(IDLE_SPEF); do \
	    test -s $$file || { echo "FAIL  idle power: no $$file"; exit 1; }; \
	done
	@mkdir -p $(IDLE_DIR)
	@rm -f $(IDLE_DIR)/idle.vcd
	@printf '%s\n' $(IDLE_BENCH) > $(IDLE_DIR)/idle.f
	@echo "idle power: $(IDLE_NETLIST), $(IDLE_WINDOW_US) us window"
	@$(call sim_timed_command,$(IDLE_DIR)/idle.f,idle_tb,$(IDLE_DIR)/bench.log,-nospecify +window_us=$(IDLE_WINDOW_US) +vcd=$(IDLE_DIR)/idle.vcd,900); \
	status=$$?; $(call verdict,$(IDLE_DIR)/bench.log,idle bench)
	@$(call idle_power_command,$(IDLE_DIR)/idle.vcd,power); \
	status=$$?; $(call verdict,$(IDLE_DIR)/power.log,idle power)

# A VCD whose top scope is another bench's annotates no pin and must
# fail. The copy is removed after the run.
test-idle-power:
	@test -s $(IDLE_DIR)/idle.vcd || { echo "FAIL  idle power: no $(IDLE_DIR)/idle.vcd, run make idle-power"; exit 1; }
	python3 tests/cases/renamed_scope.py $(IDLE_DIR)/idle.vcd $(IDLE_DIR)/renamed_scope.vcd
	@$(call idle_power_command,$(IDLE_DIR)/renamed_scope.vcd,renamed_scope); \
	status=$$?; rm -f $(IDLE_DIR)/renamed_scope.vcd; \
	$(call caught,test-idle-power,$(IDLE_DIR)/renamed_scope.log,^FAIL  idle power: 0.00% of [0-9]* pins annotated)

# Releases 2.1 and 3.0, each on its own layout, sources and hand-off
# parasitics
r21-idle-power:
	@$(MAKE) --no-print-directory IDLE_RELEASE=$(R21_DIR) idle-power test-idle-power

r3-idle-power:
	@$(MAKE) --no-print-directory IDLE_RELEASE=$(R3_DIR) idle-power test-idle-power

# The register census of release 2.1 on the workload run, and the power
# of each register group from the release 2.1 sign-off run
CENSUS_DIR ?= $(BUILD)/census

.PHONY: census power-budget census-tables

census:
	@test -s $(R21_NETLIST) || { echo "FAIL  census: no release 2.1 netlist, run make eco3-synth"; exit 1; }
	python3 scripts/census.py --source $(R21_SRC) --netlist $(R21_NETLIST) --work $(CENSUS_DIR) --out $(CENSUS_DIR)/census.csv

power-budget: census
	python3 scripts/power_budget.py --census $(CENSUS_DIR)/census.csv \
	    --power $(BUILD)/signoff/fsw_eco3/power/instances.tsv --netlist $(R21_FLOW_DIR)/final.v \
	    --report $(BUILD)/signoff/fsw_eco3/report.json --spares $(R21_FLOW_DIR)/spare_used.txt \
	    --out $(CENSUS_DIR)/budget.csv

# The register census document, written from both tables
census-tables: power-budget
	python3 scripts/census_tables.py --census $(CENSUS_DIR)/census.csv --budget $(CENSUS_DIR)/budget.csv \
	    --report $(BUILD)/signoff/fsw_eco3/report.json --out doc/census.rst

# ==================================================================
# Worst path of each class
# ==================================================================

# The worst setup path of each class, clock-gate enables among them, after
# placement, after the clock tree and on the routed database
PATH_STAGES ?= place cts final

.PHONY: path-classes

path-classes:
	@mkdir -p $(FLOW_DIR)/reports
	@for stage in $(PATH_STAGES); do \
	    PATH_STAGE=$$stage PATH_REPORT=$(FLOW_DIR)/reports/path_classes_$$stage.txt \
	        $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) flow/path_classes.tcl > $(FLOW_DIR)/path_classes_$$stage.log 2>&1 \
	        || { echo "FAIL  path classes: $$stage, see $(FLOW_DIR)/path_classes_$$stage.log"; exit 1; }; \
	    cat $(FLOW_DIR)/reports/path_classes_$$stage.txt; \
	done

# ==================================================================
# Picture
# ==================================================================

# picture_of STAGE: draws STAGE.def into STAGE.png
picture_of = PICTURE_DEF=$(abspath $(FLOW_DIR)/$(1).def) PICTURE_PNG=$(abspath $(FLOW_DIR)/$(1).png) \
    QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$(id -u) \
    openroad -no_init -exit scripts/layout_picture.tcl > $(FLOW_DIR)/picture_$(1).log 2>&1 && \
    test -s $(FLOW_DIR)/$(1).png && echo "picture: $(FLOW_DIR)/$(1).png"

# The README's picture: the routed layout, 900 pixels wide
readme-picture:
	@test -s $(FLOW_DIR)/final.def || { echo "readme-picture: no routed layout, run make gds"; exit 1; }
	PICTURE_DEF=$(abspath $(FLOW_DIR)/final.def) PICTURE_PNG=$(abspath doc/layout.png) PICTURE_WIDTH=900 \
	    QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$(id -u) \
	    openroad -no_init -exit scripts/layout_picture.tcl > $(FLOW_DIR)/picture_readme.log 2>&1
	@test -s doc/layout.png && echo "readme-picture: doc/layout.png"

# The routed layout is drawn too once routing has written it.
picture: place
	@$(call picture_of,place)
	@if [ -f $(FLOW_DIR)/final.def ]; then $(call picture_of,final); fi

# ==================================================================
# Views and pin order
# ==================================================================

# The flow platform's copies of the SRAM views limit the data outputs to
# 6.4e-14 pF, a unit slip. The kit's own views, which sign-off reads, give
# 0.064 pF, and the copy made here restores that value, so repair and
# sign-off hold these pins to the same limit.
$(FLOW_DIR)/views/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@
	@grep -q 'max_capacitance  : 0.064' $@

pins: constraints/pins.tcl

# Pin table of the integration notes, from the routed layout
pin-table:
	python3 scripts/pin_table.py constraints/pins.txt $(FLOW_DIR)/final.def doc/pin_table.rst

test-pin-table:
	@mkdir -p $(CHECK_DIR)
	@tests/cases/unknown_pin.sh constraints/pins.txt $(CHECK_DIR)/unknown_pin.txt
	@python3 scripts/pin_table.py $(CHECK_DIR)/unknown_pin.txt $(FLOW_DIR)/final.def $(CHECK_DIR)/unknown_pin.rst \
	    > $(CHECK_DIR)/unknown_pin.log 2>&1; \
	status=$$?; $(call caught,test-pin-table,$(CHECK_DIR)/unknown_pin.log,^FAIL  pin table: 1 pins of the pin-order file not in the DEF)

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

# The proof takes the last netlist through placement, the one that the
# clock tree starts from: with SPARES=1 that holds the spare cells too.
EQUIV_NETLIST = $(FLOW_DIR)/$(CTS_START).v

# equivalence_proof NETLIST: the reference, a copy of NETLIST without the
# scan outputs, the job and the proof, then one result line
equivalence_proof = rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/work && \
    $(EQUIV_REFERENCE_COMMAND) && \
    tclsh scripts/drop_scan_out.tcl $(1) $(EQUIV_DIR)/work/netlist.v && \
    cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/work/stages && \
    sed -e 's|@PLATFORM_DIR@|$(PLATFORM_DIR)|g' -e 's|@THREADS@|$(THREADS)|g' tools/equivalence.yaml > $(EQUIV_DIR)/job.yaml \
    || { echo "FAIL  equivalence: no reference or job for $(notdir $(1)), see $(EQUIV_DIR)"; exit 1; }; \
    $(EQUIV_COMMAND); status=$$?; \
    tail -5 $(EQUIV_DIR)/equivalence.log 2>/dev/null; \
    if [ $$status -eq 0 ]; then echo "PASS  equivalence: $(notdir $(1)) equals the RTL"; \
    elif [ $$status -eq $(EQUIV_DIFFERS) ]; then echo "FAIL  equivalence: $(notdir $(1)) differs from the RTL"; \
    else echo "FAIL  equivalence: no proof for $(notdir $(1)) (exit $$status), see $(EQUIV_DIR)"; fi; \
    test $$status -eq 0

equivalence: $(CTS_START)
	@$(call equivalence_proof,$(EQUIV_NETLIST))

# One gate of a copy of the netlist with another function must fail the
# proof with a difference, not for want of an answer.
test-equivalence: EQUIV_DIR := $(EQUIV_DIR)_swapped_gate
test-equivalence: $(CTS_START)
	@mkdir -p $(CHECK_DIR)
	python3 tests/cases/swapped_gate.py $(EQUIV_NETLIST) $(CHECK_DIR)/swapped_gate.v
	@( $(call equivalence_proof,$(CHECK_DIR)/swapped_gate.v) ) > $(CHECK_DIR)/swapped_gate.txt 2>&1; \
	status=$$?; $(call caught,test-equivalence,$(CHECK_DIR)/swapped_gate.txt,^FAIL  equivalence: swapped_gate.v differs)

# ==================================================================
# CI
# ==================================================================

ci-flow: place shift picture check-floorplan test-check-floorplan early equivalence

# Function checks of the sign-off command, coverage and mutants from RTL freeze on
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

ci-function:
	signoff run signoff/fsw.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/fsw.function

# The project's own checks that need no clock tree, each with its bad input
ci-own: reset-sim replay-loop scan-sim utilization test-reset-sim test-replay-loop test-scan-sim test-utilization \
        test-power-feeds test-prerequisites

# The ECOs' function checks on their patched copies of the sources
ECO_FUNCTION_CHECKS ?= lock,design,bench

ci-eco: eco-src
	signoff run signoff/fsw_eco1.toml --only $(ECO_FUNCTION_CHECKS) --out $(BUILD)/signoff/fsw_eco1.function

ci-eco2: eco2-src
	signoff run signoff/fsw_eco2.toml --only $(ECO_FUNCTION_CHECKS) --out $(BUILD)/signoff/fsw_eco2.function

# The function checks of releases 1.0, 1.1, 1.2 and 2.1 side by side,
# each in its own output folder and log (release 2.0 has the sources of
# 1.2). The source copies are made first, because each ECO's source step
# empties its copy.
FUNCTION_RUNS := fsw:$(FUNCTION_CHECKS) fsw_eco1:$(ECO_FUNCTION_CHECKS) fsw_eco2:$(ECO_FUNCTION_CHECKS) fsw_eco3:$(ECO_FUNCTION_CHECKS)

ci-functions: eco2-src eco3-src
	@mkdir -p $(BUILD)/ci
	@pids=""; \
	for run in $(FUNCTION_RUNS); do \
	    name=$${run%%:*}; \
	    signoff run signoff/$$name.toml --only $${run#*:} --out $(BUILD)/signoff/$$name.function \
	        > $(BUILD)/ci/function_$$name.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for run in $(FUNCTION_RUNS); do \
	    name=$${run%%:*}; \
	    grep -E '^(PASS|FAIL|ERROR)  ' $(BUILD)/ci/function_$$name.log | sed "s/^/$$name  /"; \
	    grep '^SIGNOFF' $(BUILD)/ci/function_$$name.log \
	        || { echo "FAIL  $$name: no verdict, see $(BUILD)/ci/function_$$name.log"; status=1; }; \
	done; \
	exit $$status

# Release 2.0 through placement with its spares, the floorplan, scan and
# spare check of that placement, and its early sign-off
ci-release2: r2-place
	@$(MAKE) --no-print-directory $(R2_BUILD) CHECK_SPARES=1 LAYOUT_DEF=$(R2_FLOW_DIR)/spares.def floorplan-check
	signoff run signoff/fsw2.toml --early $(R2_FLOW_DIR)/spares.def --out $(BUILD)/signoff/fsw2.early

# Release 3.0, the current release: its function checks, coverage and
# mutants beside its flow through placement with the spares. Once placed,
# the proof of that netlist against the RTL and its bad input run beside
# the floorplan, scan and spare check of the placement and its early
# sign-off. The sources are copied once, before both start.
ci-function3:
	signoff run signoff/fsw3.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/fsw3.function

ci-release3:
	@$(MAKE) --no-print-directory $(R3_BUILD) spares
	@$(MAKE) --no-print-directory -k $(R3_BUILD) equivalence test-equivalence > $(R3_DIR)/proof.log 2>&1 & proof=$$!; \
	status=0; \
	$(MAKE) --no-print-directory $(R3_BUILD) CHECK_SPARES=1 LAYOUT_DEF=$(R3_FLOW_DIR)/spares.def floorplan-check || status=1; \
	signoff run signoff/fsw3.toml --early $(R3_FLOW_DIR)/spares.def --out $(BUILD)/signoff/fsw3.early || status=1; \
	wait $$proof || status=1; \
	grep -E '^(PASS|FAIL|swapped_gate|test-equivalence)' $(R3_DIR)/proof.log; \
	exit $$status

ci: r3-src
	@mkdir -p $(BUILD)/ci
	@BUILD=$(BUILD) scripts/ci_steps.sh ci-release3 > $(BUILD)/ci/steps_release3.txt 2>&1 & flow=$$!; \
	BUILD=$(BUILD) scripts/ci_steps.sh ci-function3 > $(BUILD)/ci/steps_function3.txt 2>&1; function=$$?; \
	wait $$flow; flow=$$?; \
	grep -hv '^ci: ' $(BUILD)/ci/steps_release3.txt $(BUILD)/ci/steps_function3.txt; \
	passed=$$(( (flow == 0) + (function == 0) )); \
	echo "ci: $$passed passed, $$(( 2 - passed )) failed"; \
	test $$flow -eq 0 -a $$function -eq 0

# ==================================================================
# Cell count for each NUM_VC the credit budget allows (outside CI)
# ==================================================================

num-vc-counts:
	@for n in 2 3 4; do \
	    mkdir -p $(BUILD)/num_vc/$$n; \
	    $(MAKE) --no-print-directory SYNTH_DIR=$(BUILD)/num_vc/$$n NUM_VC=$$n synth > /dev/null || exit 1; \
	    printf 'NUM_VC %s  ' $$n; tr '\n' ' ' < $(BUILD)/num_vc/$$n/count.txt; echo; \
	done

# ==================================================================
# Protocol models (outside CI)
# ==================================================================

model:
	$(MAKE) -C formal model

# ==================================================================
# Own sign-off scripts
# ==================================================================

# Targets that the sign-off command does not measure. Each prints FIGURE
# lines and a PASS or FAIL line, and each test-* target shows that its
# check fails on a bad input from tests/cases/.
REPORT_DIR  ?= $(BUILD)/report
LIMITS      ?= scripts/limits.txt
PDK_ROOT    ?= /opt/pdk
KIT_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The latest layout: final once routing has written it, else placement
LAYOUT_NETLIST = $(firstword $(wildcard $(FLOW_DIR)/final.v) $(FLOW_DIR)/place.v)
LAYOUT_DEF     = $(firstword $(wildcard $(FLOW_DIR)/final.def) $(FLOW_DIR)/place.def)

# limit NAME
limit = $(shell awk '$$1 == "$(1)" { print $$2 }' $(LIMITS))

# verdict LOG, NAME: prints the result lines, fails on a non-zero exit
# (in $$status) or without a PASS line
verdict = grep -E '^(FIGURE|PASS|FAIL)' $(1); \
    if [ $$status -ne 0 ]; then echo "FAIL  $(2): exit $$status, see $(1)"; exit 1; fi; \
    grep -q '^PASS' $(1) || { echo "FAIL  $(2): no verdict, see $(1)"; exit 1; }

# caught NAME, LOG, PATTERN: a bad-input run must fail with PATTERN
caught = if [ $$status -eq 0 ]; then echo "$(1): FAILED, the bad input passed"; exit 1; \
    elif grep -q '$(3)' $(2); then grep -E '^(FIGURE|FAIL)' $(2) | head -20; echo "$(1): bad input caught"; \
    else echo "$(1): FAILED, the check failed for another reason, see $(2)"; exit 1; fi

.PHONY: own-checks test-own-checks scan-sim test-scan-sim reset-sim reset-sim-netlist test-reset-sim \
        replay-loop test-replay-loop gray-bus test-gray-bus clock-tree test-clock-tree \
        utilization test-utilization power-feeds test-power-feeds floorplan-check

own-checks: scan-sim reset-sim reset-sim-netlist replay-loop gray-bus clock-tree utilization floorplan-check

test-own-checks: test-scan-sim test-reset-sim test-replay-loop test-gray-bus test-clock-tree test-utilization \
                 test-power-feeds test-scan-enable

# A scan enable moved off the scan_en tree must fail the floorplan and
# scan check.
.PHONY: test-scan-enable

test-scan-enable:
	@test -s $(LAYOUT_DEF) || { echo "FAIL  scan enable: no $(LAYOUT_DEF), run make gds"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	python3 tests/cases/enable_off_tree.py $(LAYOUT_DEF) $(CHECK_DIR)/enable_off_tree.def
	@if $(call layout_check,$(CHECK_DIR)/enable_off_tree.def,$(CHECK_DIR)/enable_off_tree.txt); then \
	    echo "test-scan-enable: FAILED, an enable off the tree passed"; exit 1; \
	elif grep -q "^FAIL  scan enable tree: [0-9]* of [0-9]* enable pins reached" $(CHECK_DIR)/enable_off_tree.txt; then \
	    echo "test-scan-enable: bad input caught"; \
	else \
	    echo "test-scan-enable: FAILED, check failed for another reason"; exit 1; \
	fi

# ------------------------------------------------------------------
# Scan shift through every chain of the layout netlist
# ------------------------------------------------------------------

SCAN_DIR := $(BUILD)/scan_sim

# scan_shift NETLIST, NAME: trace the chains, then shift in the simulator
scan_shift = python3 scripts/scan_chains.py $(1) $(SCAN_DIR)/$(2).args; trace=$$?; \
    printf '%s\n' $(1) $(KIT_MODELS) tests/scan/scan_shift_tb.sv > $(SCAN_DIR)/$(2).f; \
    $(call sim_command,$(SCAN_DIR)/$(2).f,scan_shift_tb,$(SCAN_DIR)/$(2).log,-nospecify $$(cat $(SCAN_DIR)/$(2).args)); \
    status=$$?; scripts/scan_verdict.sh $(SCAN_DIR)/$(2).log $$trace $$status

scan-sim:
	@test -s $(LAYOUT_NETLIST) || { echo "FAIL  scan shift: no $(LAYOUT_NETLIST), run make place"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@echo "scan shift: $(LAYOUT_NETLIST)"
	@$(call scan_shift,$(LAYOUT_NETLIST),design)

test-scan-sim:
	@test -s $(LAYOUT_NETLIST) || { echo "FAIL  scan shift: no $(LAYOUT_NETLIST), run make place"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	python3 tests/cases/broken_chain.py $(LAYOUT_NETLIST) $(SCAN_DIR)/broken_chain.v
	@( $(call scan_shift,$(SCAN_DIR)/broken_chain.v,broken_chain) ) > $(SCAN_DIR)/broken_chain.txt 2>&1; \
	status=$$?; $(call caught,test-scan-sim,$(SCAN_DIR)/broken_chain.txt,^FAIL  scan chain 5: scan_out never repeats)

# ------------------------------------------------------------------
# Four-state reset of the RTL and the layout netlist
# ------------------------------------------------------------------

RESET_DIR := $(BUILD)/reset_sim

reset-sim:
	@mkdir -p $(RESET_DIR)
	@printf '%s\n' $(RTL_FILES) $(KIT_MODELS) tests/reset/reset_tb.sv > $(RESET_DIR)/design.f
	@$(call sim_command,$(RESET_DIR)/design.f,reset_tb,$(RESET_DIR)/design.log,); \
	status=$$?; $(call verdict,$(RESET_DIR)/design.log,reset)

# The same bench on the layout netlist, cells from the kit without delays
reset-sim-netlist:
	@test -s $(LAYOUT_NETLIST) || { echo "FAIL  reset: no $(LAYOUT_NETLIST), run make place"; exit 1; }
	@mkdir -p $(RESET_DIR)
	@printf '%s\n' $(LAYOUT_NETLIST) $(KIT_MODELS) tests/reset/reset_tb.sv > $(RESET_DIR)/netlist.f
	@$(call sim_command,$(RESET_DIR)/netlist.f,reset_tb,$(RESET_DIR)/netlist.log,-nospecify +level=netlist); \
	status=$$?; $(call verdict,$(RESET_DIR)/netlist.log,reset on $(notdir $(LAYOUT_NETLIST)))

test-reset-sim:
	@mkdir -p $(RESET_DIR)
	python3 tests/cases/lost_reset.py rtl $(RESET_DIR)/lost_reset
	@printf '%s\n' $(RESET_DIR)/lost_reset/*.v $(KIT_MODELS) tests/reset/reset_tb.sv > $(RESET_DIR)/lost_reset.f
	@$(call sim_command,$(RESET_DIR)/lost_reset.f,reset_tb,$(RESET_DIR)/lost_reset.log,); \
	status=$$?; $(call caught,test-reset-sim,$(RESET_DIR)/lost_reset.log,^UNKNOWN loc_out_valid)

# ------------------------------------------------------------------
# Replay loop, measured in the testbench's error run
# ------------------------------------------------------------------

# SOURCE_ROOT is the tree whose testbench the checks run: this checkout, or
# the patched copy of an ECO.
SOURCE_ROOT  ?= .
BENCH_LIST   := $(SOURCE_ROOT)/tb/files.f
REPLAY_DIR   := $(BUILD)/replay_loop
REPLAY_FILES  = $(KIT_MODELS) $(addprefix $(SOURCE_ROOT)/,$(shell grep -v '^//' $(BENCH_LIST))) \
                tests/replay/replay_probe.sv tests/replay/replay_loop_tb.sv
REPLAY_ARGS   = +test=errors +bound=$(call limit,replay_loop_cycles)

replay-loop:
	@test -s $(BENCH_LIST) || { echo "FAIL  replay loop: no testbench file list $(BENCH_LIST)"; exit 1; }
	@mkdir -p $(REPLAY_DIR)
	@printf '%s\n' $(RTL_FILES) $(REPLAY_FILES) > $(REPLAY_DIR)/design.f
	@$(call sim_command,$(REPLAY_DIR)/design.f,replay_loop_tb,$(REPLAY_DIR)/design.log,$(REPLAY_ARGS)); \
	status=$$?; grep '^REPLAY' $(REPLAY_DIR)/design.log; $(call verdict,$(REPLAY_DIR)/design.log,replay loop)

test-replay-loop:
	@test -s $(BENCH_LIST) || { echo "FAIL  replay loop: no testbench file list $(BENCH_LIST)"; exit 1; }
	@mkdir -p $(REPLAY_DIR)
	python3 tests/cases/late_replay.py rtl $(REPLAY_DIR)/late_replay
	@printf '%s\n' $(REPLAY_DIR)/late_replay/*.v $(REPLAY_FILES) > $(REPLAY_DIR)/late_replay.f
	@$(call sim_command,$(REPLAY_DIR)/late_replay.f,replay_loop_tb,$(REPLAY_DIR)/late_replay.log,$(REPLAY_ARGS)); \
	status=$$?; $(call caught,test-replay-loop,$(REPLAY_DIR)/late_replay.log,^FAIL  replay loop: 9 cycles)

# ------------------------------------------------------------------
# Two switches joined link to link
# ------------------------------------------------------------------

include tests/two_switch/two_switch.mk

# ------------------------------------------------------------------
# Gray pointer buses and clock trees at the slow corner
# ------------------------------------------------------------------

GRAY_ENV  = REPORT=$(REPORT_DIR)/gray_bus.txt GRAY_SPREAD_NS=$(call limit,gray_spread_ns) \
            GRAY_LAUNCH_NS=$(call limit,gray_launch_ns)
CLOCK_ENV = REPORT=$(REPORT_DIR)/clock_tree.txt \
            CORE_INSERTION_NS=$(call limit,core_clk_insertion_ns) CORE_SKEW_NS=$(call limit,core_clk_skew_ns) \
            LANE_INSERTION_NS=$(call limit,lane_clk_insertion_ns) LANE_SKEW_NS=$(call limit,lane_clk_skew_ns)

# A chain of 30 buffers before one pin: bit 3 of a read pointer's first
# stage, or the clock pin of a core flop.
GRAY_ECO  = ECO=tests/cases/buffer_chain.tcl CHAIN_LENGTH=30 CHAIN_PIN='u_lane_rx2.u_sync_rd.stage1\[3\]*/D'
CLOCK_ECO = ECO=tests/cases/buffer_chain.tcl CHAIN_LENGTH=30 CHAIN_PIN='u_local.loc_out_valid*/CLK'

gray-bus:
	@mkdir -p $(REPORT_DIR)
	@$(GRAY_ENV) $(call report_command,scripts/gray_bus.tcl,$(REPORT_DIR)/gray_bus.log); \
	status=$$?; grep -E '^(gray bus|  u_)' $(REPORT_DIR)/gray_bus.log; $(call verdict,$(REPORT_DIR)/gray_bus.log,gray bus)

test-gray-bus:
	@mkdir -p $(REPORT_DIR)
	@$(GRAY_ENV) REPORT=$(REPORT_DIR)/gray_bus_eco.txt $(GRAY_ECO) \
	    $(call report_command,scripts/gray_bus.tcl,$(REPORT_DIR)/gray_bus_eco.log); \
	status=$$?; $(call caught,test-gray-bus,$(REPORT_DIR)/gray_bus_eco.log,u_lane_rx2.rd_gray .*MISSED)

clock-tree:
	@mkdir -p $(REPORT_DIR)
	@$(CLOCK_ENV) $(call report_command,scripts/clock_tree.tcl,$(REPORT_DIR)/clock_tree.log); \
	status=$$?; grep -E '^clock tree' $(REPORT_DIR)/clock_tree.log; $(call verdict,$(REPORT_DIR)/clock_tree.log,clock tree)

test-clock-tree:
	@mkdir -p $(REPORT_DIR)
	@$(CLOCK_ENV) REPORT=$(REPORT_DIR)/clock_tree_eco.txt $(CLOCK_ECO) \
	    $(call report_command,scripts/clock_tree.tcl,$(REPORT_DIR)/clock_tree_eco.log); \
	status=$$?; $(call caught,test-clock-tree,$(REPORT_DIR)/clock_tree_eco.log,^FAIL  clock tree core_clk: insertion)

# ------------------------------------------------------------------
# Utilization, from the floorplan check
# ------------------------------------------------------------------

utilization:
	@mkdir -p $(REPORT_DIR)
	@test -s $(LAYOUT_DEF) || { echo "FAIL  utilization: no $(LAYOUT_DEF), run make place"; exit 1; }
	@$(call layout_check,$(LAYOUT_DEF),$(REPORT_DIR)/utilization.txt); \
	awk '/^(PASS|FAIL)  starting utilization:/ { sub("%", "", $$4); print "FIGURE start_utilization_pct " $$4 } \
	     /^INFO  placed utilization:/ { sub("%", "", $$4); print "FIGURE layout_utilization_pct " $$4 }' $(REPORT_DIR)/utilization.txt; \
	grep -E '^(PASS|FAIL)  starting utilization' $(REPORT_DIR)/utilization.txt || { echo "FAIL  utilization: not reported, see $(REPORT_DIR)/utilization.txt"; exit 1; }; \
	grep -q '^PASS  starting utilization' $(REPORT_DIR)/utilization.txt && grep -q '^INFO  placed utilization' $(REPORT_DIR)/utilization.txt \
	    && echo "PASS  utilization: $(notdir $(LAYOUT_DEF))" || { echo "FAIL  utilization"; exit 1; }

# Floorplan and scan targets held on the latest layout, every line judged
floorplan-check:
	@mkdir -p $(REPORT_DIR)
	@test -s $(LAYOUT_DEF) || { echo "FAIL  floorplan: no $(LAYOUT_DEF), run make place"; exit 1; }
	@$(call layout_check,$(LAYOUT_DEF),$(REPORT_DIR)/floorplan.txt); \
	status=$$?; grep -E '^(PASS|FAIL)' $(REPORT_DIR)/floorplan.txt; \
	if [ $$status -ne 0 ] || grep -q '^FAIL' $(REPORT_DIR)/floorplan.txt || ! grep -q '^PASS  scan chains' $(REPORT_DIR)/floorplan.txt; then \
	    echo "FAIL  floorplan: $(LAYOUT_DEF), see $(REPORT_DIR)/floorplan.txt"; exit 1; fi; \
	echo "PASS  floorplan: $(LAYOUT_DEF)"

# The spare section must reject a grid group moved by 150 um, a grid
# group missing, a column of groups missing, which leaves cells at the
# west edge out of reach, and an unused spare input on a signal net.
# spare_case NAME, PATTERN
spare_case = CHECK_SPARES=1 $(call layout_check,$(CHECK_DIR)/$(1).def,$(CHECK_DIR)/$(1).txt); \
    status=$$?; $(call caught,test-spare-check,$(CHECK_DIR)/$(1).txt,$(2))

.PHONY: test-spare-check spare-table

test-spare-check:
	@test -s $(LAYOUT_DEF) || { echo "FAIL  spare check: no $(LAYOUT_DEF), run make spares"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	python3 tests/cases/moved_group.py $(LAYOUT_DEF) $(CHECK_DIR)/moved_group.def r1c05 150
	@$(call spare_case,moved_group,^FAIL  spare places: .*r1c05)
	python3 tests/cases/missing_groups.py $(LAYOUT_DEF) $(CHECK_DIR)/missing_group.def r0c03
	@$(call spare_case,missing_group,^FAIL  spare groups: 1 of [0-9]* planned groups missing (r0c03))
	python3 tests/cases/missing_groups.py $(LAYOUT_DEF) $(CHECK_DIR)/coverage_hole.def r0c00 r1c00 r2c00
	@$(call spare_case,coverage_hole,^FAIL  spare coverage: [1-9][0-9]* of)
	python3 tests/cases/spare_on_signal.py $(LAYOUT_DEF) $(CHECK_DIR)/spare_on_signal.def spare_r1c07_nand0 A
	@$(call spare_case,spare_on_signal,^FAIL  spare ties: .*spare_r1c07_nand0/A on _)

# Spare cells of the latest layout, one row each, and their counts by
# type and near each link unit. SPARE_USED names the spares that an ECO
# used.
spare-table:
	@test -s $(LAYOUT_DEF) || { echo "FAIL  spare table: no $(LAYOUT_DEF), run make spares"; exit 1; }
	@mkdir -p $(REPORT_DIR)
	@python3 scripts/spare_table.py $(if $(SPARE_USED),--used $(SPARE_USED)) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(LAYOUT_DEF) $(REPORT_DIR)/spare_table.csv $(REPORT_DIR)/spare_summary.txt > $(REPORT_DIR)/spare_table.log 2>&1; \
	status=$$?; grep -Ev '^(FIGURE|PASS|FAIL)' $(REPORT_DIR)/spare_table.log; $(call verdict,$(REPORT_DIR)/spare_table.log,spare table)

# Used spares: the ECO's list and layout when SPARE_USED names the list,
# else a copy of the latest layout with one spare gate and flop of group
# r1c07 wired in. The check must pass the list and reject a used spare
# left out of it, a listed spare of another cell or place, a line that
# it cannot read and a listed spare still on its ties. The table must
# reject the unreadable line too.
USED_DEF   = $(if $(SPARE_USED),$(LAYOUT_DEF),$(CHECK_DIR)/used_spares.def)
USED_LIST  = $(if $(SPARE_USED),$(SPARE_USED),$(CHECK_DIR)/used_spares.list)
USED_SPARE = $(if $(SPARE_USED),$(shell awk '!/^#/ && NF { print $$1; exit }' $(SPARE_USED)),spare_r1c07_nand0)
USED_CASES = $(CHECK_DIR)/used

# used_case NAME, DEF, LIST, PATTERN
used_case = SPARE_USED=$(3) CHECK_SPARES=1 $(call layout_check,$(2),$(CHECK_DIR)/used_$(1).txt); \
    status=$$?; $(call caught,test-spare-used,$(CHECK_DIR)/used_$(1).txt,$(4))

# used_table LIST, LOG
used_table = python3 scripts/spare_table.py --used $(1) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(USED_DEF) \
    $(CHECK_DIR)/used_table.csv $(CHECK_DIR)/used_summary.txt > $(2) 2>&1

.PHONY: test-spare-used

test-spare-used:
	@test -s $(LAYOUT_DEF) || { echo "FAIL  spare check: no $(LAYOUT_DEF), run make spares"; exit 1; }
	@mkdir -p $(CHECK_DIR)
ifeq ($(SPARE_USED),)
	@USED_DEF_IN=$(LAYOUT_DEF) USED_GROUP=r1c07 USED_DEF_OUT=$(USED_DEF) USED_LIST_OUT=$(USED_LIST) \
	    openroad -no_init -exit tests/cases/used_spares.tcl > $(CHECK_DIR)/used_spares.log 2>&1 && test -s $(USED_DEF) \
	    || { echo "test-spare-used: FAILED, no stand-in layout, see $(CHECK_DIR)/used_spares.log"; exit 1; }
	@grep '^used_spares:' $(CHECK_DIR)/used_spares.log
endif
	@SPARE_USED=$(USED_LIST) CHECK_SPARES=1 $(call layout_check,$(USED_DEF),$(CHECK_DIR)/used_good.txt); \
	status=$$?; grep -E '^(PASS|FAIL)  spare used' $(CHECK_DIR)/used_good.txt; \
	if [ $$status -ne 0 ] || grep -q '^FAIL' $(CHECK_DIR)/used_good.txt; then \
	    echo "test-spare-used: FAILED, the check rejects the list, see $(CHECK_DIR)/used_good.txt"; exit 1; fi
	@$(call used_table,$(USED_LIST),$(CHECK_DIR)/used_table.log); \
	status=$$?; $(call verdict,$(CHECK_DIR)/used_table.log,spare table)
ifeq ($(SPARE_USED),)
	@grep -q '^FIGURE cells_without_load [1-9]' $(CHECK_DIR)/used_table.log \
	    || { echo "test-spare-used: FAILED, the table lists no gate left without a load"; exit 1; }
endif
	python3 tests/cases/used_list_cases.py $(USED_DEF) $(USED_LIST) $(USED_SPARE) $(USED_CASES)
	@$(call used_case,unlisted,$(USED_DEF),$(USED_CASES)_unlisted.list,^FAIL  spare [a-z ]*: unused spare.*$(USED_SPARE)[^a-z0-9_])
	@$(call used_case,recelled,$(USED_CASES)_recelled.def,$(USED_LIST),^FAIL  spare used places: .*$(USED_SPARE) is )
	@$(call used_case,moved,$(USED_CASES)_moved.def,$(USED_LIST),^FAIL  spare used places: .*$(USED_SPARE) at .[0-9])
	@$(call used_case,garbled,$(USED_DEF),$(USED_CASES)_garbled.list,^FAIL  spare used list: line [0-9]* is not INSTANCE MASTER X_UM Y_UM)
	@$(call used_case,idle,$(USED_DEF),$(USED_CASES)_idle.list,^FAIL  spare used wiring: used spares not wired in: spare_[a-z0-9]*_nand[01]/A on )
	@$(call used_table,$(USED_CASES)_garbled.list,$(CHECK_DIR)/used_table_garbled.log); \
	status=$$?; $(call caught,test-spare-used,$(CHECK_DIR)/used_table_garbled.log,^FAIL  spare table: line [0-9]* of the used list is not)

test-utilization: NETLIST = $(REPORT_DIR)/doubled_netlist.v
test-utilization:
	@mkdir -p $(REPORT_DIR)
	tests/cases/doubled_netlist.sh $(SYNTH_DIR)/fsw.v $(NETLIST)
	@$(call layout_check,$(LAYOUT_DEF),$(REPORT_DIR)/utilization_doubled.txt); \
	status=$$?; $(call caught,test-utilization,$(REPORT_DIR)/utilization_doubled.txt,^FAIL  starting utilization)

# ------------------------------------------------------------------
# Supply feeds at the chip's TopMetal2 crossings
# ------------------------------------------------------------------

# The chip's TopMetal2 grid over the block, as the integration notes
# require it: straps 16 um wide, one of each net every 100.8 um.
FEEDS_GRID := --pitch 100.8 --width 16 --first VDD=25.2 --first VSS=75.6
FEEDS_FILE ?= signoff/fsw.feeds.toml

power-feeds:
	@test -s $(LAYOUT_DEF) || { echo "FAIL  power feeds: no $(LAYOUT_DEF), run make route"; exit 1; }
	@mkdir -p $(dir $(FEEDS_FILE))
	python3 scripts/power_feeds.py $(FEEDS_GRID) $(LAYOUT_DEF) $(FEEDS_FILE)

test-power-feeds:
	@test -s $(LAYOUT_DEF) || { echo "FAIL  power feeds: no $(LAYOUT_DEF), run make place"; exit 1; }
	@mkdir -p $(REPORT_DIR)
	python3 tests/cases/no_top_strap.py $(LAYOUT_DEF) $(REPORT_DIR)/no_top_strap.def
	@python3 scripts/power_feeds.py $(FEEDS_GRID) $(REPORT_DIR)/no_top_strap.def $(REPORT_DIR)/no_top_strap.toml \
	    > $(REPORT_DIR)/no_top_strap.log 2>&1; \
	status=$$?; $(call caught,test-power-feeds,$(REPORT_DIR)/no_top_strap.log,^FAIL  power feeds: .* no TopMetal1 strap of VSS)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIV_DIR) $(CHECK_DIR) $(ECO_DIR) $(ECO2_DIR) $(R2_DIR) $(R21_DIR) $(R3_DIR) $(R30_DIR) $(CENSUS_DIR) $(TWO_SWITCH_HOLD_DIR)

# ==================================================================
# Hand-off views
# ==================================================================

# Views for chip integration, all taken from the routed database that
# make gds left in $(FLOW_DIR). The target never rebuilds the layout: it
# stops when the routed database or its GDS is missing.
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_WORK    ?= $(BUILD)/handoff_work
HANDOFF_PORTS   ?= $(HANDOFF_WORK)/ports
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES   := func shift
HANDOFF_MODELS  := $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS)))
HANDOFF_SOURCES := $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/fsw.gds $(FLOW_DIR)/gds.stamp
SRAM_TYP_VIEW   := $(FLOW_DIR)/views/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
HANDOFF_EXTRA   ?=
HANDOFF_COPIES  := $(FLOW_DIR)/fsw.gds constraints/func.sdc constraints/shift.sdc \
                   constraints/pins.tcl constraints/pins.txt $(REPORT_DIR)/gray_bus.txt $(HANDOFF_EXTRA)
HANDOFF_ENV      = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)
HANDOFF_JOBS    ?= 3

# OpenROAD extracts the parasitics from the routed DEF with the kit's
# rules, as the sign-off timing does. The rules are nominal, and each
# corner's file is the nominal one with ground and coupling capacitance
# scaled as the flow's wire estimates are, resistance unchanged.
HANDOFF_SCALES  := slow_1p08V_125C:1.12 typ_1p20V_25C:1.00 fast_1p32V_m40C:0.88

# A model arc may differ from the routed port timing by this much (ns).
# OpenSTA merges the slew of every input arc at a multi-input cell, the
# select arc of a clock mux held by set_case_analysis included, and the
# layout tool does not. At the slow corner that moves a figure by up to
# 9.4 ps at a clock mux and 8 ps in a data path (run 08), so 15 ps.
HANDOFF_TOLERANCE := 0.015

# Figures listed as PORT:FIGURE:NS may lie up to NS on the safe side.
HANDOFF_PESSIMISTIC ?=
HANDOFF_LOAD      := $(shell awk '$$1 == "set_load" { print $$2 }' constraints/func.sdc)

.PHONY: handoff check-handoff port-timing compare-handoff test-handoff

handoff: $(SRAM_VIEW) $(SRAM_TYP_VIEW) $(SRAM_FAST_VIEW)
	@for file in $(HANDOFF_SOURCES); do \
	    test -s $$file || { echo "handoff: FAILED, no $$file; the views need a routed build (make gds)"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK) && mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@touch $(HANDOFF_WORK)/start

	@$(MAKE) --no-print-directory gray-bus || echo "handoff: the Gray-bus check failed, its report goes out as it stands"
	@test $(REPORT_DIR)/gray_bus.txt -nt $(HANDOFF_WORK)/start || { echo "handoff: FAILED, no new Gray-bus report"; exit 1; }

	@echo "handoff: abstract and netlist"
	@$(HANDOFF_ENV) $(call view_command,flow/handoff_abstract.tcl,$(HANDOFF_WORK)/abstract.log) \
	    || { echo "handoff: FAILED, see $(HANDOFF_WORK)/abstract.log"; exit 1; }

	@echo "handoff: nominal parasitics"
	@$(HANDOFF_ENV) timeout 900 openroad -no_init -exit -threads $(THREADS) flow/handoff_parasitics.tcl \
	    > $(HANDOFF_WORK)/parasitics.log 2>&1 && test -s $(HANDOFF_WORK)/fsw_nominal.spef \
	    || { echo "handoff: FAILED, see $(HANDOFF_WORK)/parasitics.log"; exit 1; }

	@for scale in $(HANDOFF_SCALES); do \
	    python3 scripts/scale_spef.py $(HANDOFF_WORK)/fsw_nominal.spef $(HANDOFF_DIR)/fsw_$${scale%:*}.spef $${scale#*:} || exit 1; \
	done

	@for model in $(HANDOFF_MODELS); do \
	    mode=$${model%%_*}; corner=$${model#*_}; \
	    echo "handoff: timing model $$mode $$corner"; \
	    $(HANDOFF_ENV) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SDC=constraints/$$mode.sdc \
	        $(call view_command,flow/handoff_timing.tcl,$(HANDOFF_WORK)/timing_$$model.log) \
	        || { echo "handoff: FAILED, see $(HANDOFF_WORK)/timing_$$model.log"; exit 1; }; \
	    grep -E '^(worst slack|tns)' $(HANDOFF_WORK)/timing_$$model.log | sed 's/^/    /'; \
	    python3 scripts/derate_model_arcs.py $(HANDOFF_WORK)/fsw_$$model.lib constraints/$$mode.sdc \
	        $(HANDOFF_DIR)/fsw_$$model.lib | sed 's/^/    /'; \
	    test -s $(HANDOFF_DIR)/fsw_$$model.lib || exit 1; \
	done

	@cp $(HANDOFF_COPIES) $(HANDOFF_DIR)/
	@{ echo "commit  $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . || echo ' with local changes')"; \
	   for file in $(HANDOFF_SOURCES); do echo "source  $$(sha256sum $$file)"; done; } > $(HANDOFF_DIR)/fsw_source.txt
	@( cd $(HANDOFF_DIR) && sha256sum $$(ls | grep -v '^fsw\.sha256$$') > fsw.sha256 )
	@status=0; \
	$(MAKE) --no-print-directory check-handoff || status=1; \
	{ $(MAKE) --no-print-directory -j $(HANDOFF_JOBS) port-timing && $(MAKE) --no-print-directory compare-handoff; } || status=1; \
	ls -l $(HANDOFF_DIR) | tail -n +2; exit $$status

# Every view present and read back by a tool other than its writer: the
# GDS by gdstk, the abstract and pin order by OpenROAD, the netlist's
# chains by the project's tracer, the models, parasitics and netlist by
# OpenSTA.
HANDOFF_CHECKS := check-handoff-layout check-handoff-gds check-handoff-scan check-handoff-sums check-handoff-timing

.PHONY: $(HANDOFF_CHECKS)

check-handoff:
	@mkdir -p $(HANDOFF_WORK)
	@$(MAKE) --no-print-directory -k $(HANDOFF_CHECKS)

check-handoff-layout:
	@$(HANDOFF_ENV) timeout 600 openroad -no_init -exit scripts/check_handoff_layout.tcl > $(HANDOFF_WORK)/check_layout.log 2>&1; \
	status=$$?; $(call verdict,$(HANDOFF_WORK)/check_layout.log,handoff layout)

check-handoff-gds: python-packages
	@$(WITH_PY_PACKAGES) timeout 600 python3 scripts/check_handoff_gds.py $(HANDOFF_DIR)/fsw.gds $(HANDOFF_DIR)/fsw.lef \
	    $(PLATFORM_DIR)/sg13g2.map > $(HANDOFF_WORK)/check_gds.log 2>&1; \
	status=$$?; $(call verdict,$(HANDOFF_WORK)/check_gds.log,handoff gds)

check-handoff-scan:
	@timeout 600 python3 scripts/scan_chains.py $(HANDOFF_DIR)/fsw.v $(HANDOFF_WORK)/scan_chains.args \
	    > $(HANDOFF_WORK)/check_scan.log 2>&1; \
	status=$$?; grep -E '^(INFO|FAIL)' $(HANDOFF_WORK)/check_scan.log | tail -3; \
	if [ $$status -ne 0 ] || grep -q '^FAIL' $(HANDOFF_WORK)/check_scan.log; then echo "FAIL  handoff fsw.v: scan chains, see $(HANDOFF_WORK)/check_scan.log"; exit 1; fi; \
	echo "PASS  handoff fsw.v: scan chains traced"

check-handoff-sums:
	@( cd $(HANDOFF_DIR) && sha256sum --quiet --strict -c fsw.sha256 ) > $(HANDOFF_WORK)/check_sums.log 2>&1; \
	status=$$?; cat $(HANDOFF_WORK)/check_sums.log; \
	if [ $$status -ne 0 ]; then echo "FAIL  handoff fsw.sha256: views changed since they were written"; exit 1; fi; \
	echo "PASS  handoff fsw.sha256: every view as written"

check-handoff-timing:
	@$(HANDOFF_ENV) timeout 900 sta -no_init -exit scripts/check_handoff_timing.tcl > $(HANDOFF_WORK)/check_timing.log 2>&1; \
	status=$$?; $(call verdict,$(HANDOFF_WORK)/check_timing.log,handoff timing)

# Port timing of the routed netlist, one OpenSTA session for each mode
# and corner, with the hand-off parasitics and SDC.
port-timing: $(HANDOFF_MODELS:%=$(HANDOFF_PORTS)/%.txt)

$(HANDOFF_PORTS)/%.txt: FORCE
	@mkdir -p $(dir $@)
	@model=$*; \
	$(HANDOFF_ENV) HANDOFF_MODE=$${model%%_*} HANDOFF_CORNER=$${model#*_} FIGURES=$@.new \
	    timeout 900 sta -no_init -exit scripts/handoff_port_timing.tcl > $(HANDOFF_PORTS)/$*.log 2>&1 \
	    && grep -q '^port figures:' $(HANDOFF_PORTS)/$*.log && mv $@.new $@ \
	    || { echo "FAIL  port timing $*: see $(HANDOFF_PORTS)/$*.log"; rm -f $@; exit 1; }
	@echo "port timing $*: $$(grep -vc '^#' $@) figures"

.PHONY: FORCE
FORCE:

# Each model's port arcs against the routed figures of its mode and corner
compare-handoff:
	@mkdir -p $(HANDOFF_WORK); status=0; \
	for model in $(HANDOFF_MODELS); do \
	    timeout 300 python3 scripts/compare_port_timing.py $(HANDOFF_PORTS)/$$model.txt $(HANDOFF_DIR)/fsw_$$model.lib \
	        --load $(HANDOFF_LOAD) --tolerance $(HANDOFF_TOLERANCE) --table $(HANDOFF_WORK)/ports_$$model.txt \
	        $(foreach item,$(HANDOFF_PESSIMISTIC),--pessimistic $(item)) \
	        > $(HANDOFF_WORK)/compare_$$model.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL)' $(HANDOFF_WORK)/compare_$$model.log | head -5; \
	    grep -q '^PASS' $(HANDOFF_WORK)/compare_$$model.log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL  handoff port timing"; exit 1; fi; \
	echo "PASS  handoff port timing: $(words $(HANDOFF_MODELS)) models within $(HANDOFF_TOLERANCE) ns"

# The hand-off checks must reject a slow model whose cell lost its name,
# a slow SPEF without the net of one cell output,
# an abstract with TopMetal1 obstructed and two pins exchanged, and a
# Gray-bus report with a missed bus, and the comparison a slow model as
# the writer left it, without the derates on its output and insertion arcs,
# and a slow shift model with its hold arcs 20 ps high.
SWAPPED_FAILS := '^FAIL  handoff fsw.lef: obstructions on' '^FAIL  handoff pins.tcl: rx_data0\[1\] lies west' \
                 '^FAIL  handoff gray_bus.txt: 12 buses, 1 missed' '^FAIL  handoff fsw.gds: 2 pins without their text'

test-handoff:
	@test -s $(HANDOFF_DIR)/fsw.lef || { echo "test-handoff: no $(HANDOFF_DIR), run make handoff"; exit 1; }
	tests/cases/renamed_model.sh $(HANDOFF_DIR) $(BUILD)/handoff_renamed
	@$(MAKE) --no-print-directory HANDOFF_DIR=$(BUILD)/handoff_renamed HANDOFF_WORK=$(BUILD)/handoff_renamed_work \
	    check-handoff > $(BUILD)/handoff_renamed.txt 2>&1; \
	status=$$?; $(call caught,test-handoff,$(BUILD)/handoff_renamed.txt,^FAIL  handoff fsw_func_slow_1p08V_125C.lib: no cell fsw)
	python3 tests/cases/dropped_net.py $(HANDOFF_DIR) $(BUILD)/handoff_dropped
	@mkdir -p $(BUILD)/handoff_dropped_work
	@$(MAKE) --no-print-directory HANDOFF_DIR=$(BUILD)/handoff_dropped HANDOFF_WORK=$(BUILD)/handoff_dropped_work \
	    check-handoff-timing > $(BUILD)/handoff_dropped.txt 2>&1; \
	status=$$?; $(call caught,test-handoff,$(BUILD)/handoff_dropped.txt,^FAIL  handoff fsw_slow_1p08V_125C.spef: 1 drivers unannotated)
	python3 tests/cases/swapped_pins.py $(HANDOFF_DIR) $(HANDOFF_WORK) $(BUILD)/handoff_swapped
	@mkdir -p $(BUILD)/handoff_swapped_work
	@$(MAKE) --no-print-directory -k HANDOFF_DIR=$(BUILD)/handoff_swapped HANDOFF_WORK=$(BUILD)/handoff_swapped_work \
	    check-handoff-layout check-handoff-gds > $(BUILD)/handoff_swapped.txt 2>&1; \
	status=$$?; grep '^FAIL' $(BUILD)/handoff_swapped.txt; \
	if [ $$status -eq 0 ]; then echo "test-handoff: FAILED, the bad abstract and report passed"; exit 1; fi; \
	for pattern in $(SWAPPED_FAILS); do \
	    grep -q "$$pattern" $(BUILD)/handoff_swapped.txt \
	        || { echo "test-handoff: FAILED, no line $$pattern, see $(BUILD)/handoff_swapped.txt"; exit 1; }; \
	done; \
	echo "test-handoff: bad abstract and report caught"
	tests/cases/underated_model.sh $(HANDOFF_DIR) $(HANDOFF_WORK) $(BUILD)/handoff_underated
	@$(MAKE) --no-print-directory HANDOFF_DIR=$(BUILD)/handoff_underated HANDOFF_WORK=$(BUILD)/handoff_underated_work \
	    HANDOFF_PORTS=$(HANDOFF_PORTS) compare-handoff > $(BUILD)/handoff_underated.txt 2>&1; \
	status=$$?; $(call caught,test-handoff,$(BUILD)/handoff_underated.txt,^FAIL  port timing fsw_func_slow_1p08V_125C.lib: .* output_max against)
	python3 tests/cases/raised_hold.py $(HANDOFF_DIR) $(BUILD)/handoff_raised
	@$(MAKE) --no-print-directory HANDOFF_DIR=$(BUILD)/handoff_raised HANDOFF_WORK=$(BUILD)/handoff_raised_work \
	    HANDOFF_PORTS=$(HANDOFF_PORTS) compare-handoff > $(BUILD)/handoff_raised.txt 2>&1; \
	status=$$?; $(call caught,test-handoff,$(BUILD)/handoff_raised.txt,^FAIL  port timing fsw_shift_slow_1p08V_125C.lib: .* hold against)

# ==================================================================
# Release 1.1: own checks and views of the ECO layout
# ==================================================================

# The ECO's patched sources, its netlist and layout all stand under
# $(ECO_DIR), so the checks and views of release 1.0 run on it with
# that build folder and the patched RTL and testbench. The folders that
# this Makefile exports are named on the command line too, since an
# exported value would win over the sub-make's own default.
ECO_CHECKS = BUILD=$(ECO_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) FLOW_DIR=$(ECO_FLOW_DIR) SOURCE_ROOT=$(ECO_SRC) \
             RTL_FILES='$$(sort $$(wildcard $(ECO_SRC)/rtl/*.v))'

.PHONY: views eco-own-checks eco-handoff compare-releases test-compare-releases

# The kit views of the SRAM that the timing reports read from the layout's folder
views: $(SRAM_VIEW) $(SRAM_TYP_VIEW) $(SRAM_FAST_VIEW)

eco-own-checks:
	@test -s $(ECO_DIR)/flow/final.def || { echo "FAIL  eco own checks: no ECO layout, run make eco"; exit 1; }
	@$(MAKE) --no-print-directory -k $(ECO_CHECKS) views own-checks

eco-handoff:
	@test -s $(ECO_DIR)/flow/final.def || { echo "FAIL  eco handoff: no ECO layout, run make eco"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory $(ECO_CHECKS) handoff || status=1; \
	$(MAKE) --no-print-directory compare-releases || status=1; \
	exit $$status

# Releases 1.1, 1.2 and 2.0 keep the abstract, pins, SRAM places, supply
# grid, constraints and pin order of release 1.0. RELEASE_DIR is the build
# folder of the release compared.
RELEASE_DIR  ?= $(ECO_DIR)
RELEASE_FILES = func.sdc shift.sdc pins.tcl pins.txt
RELEASE_VIEWS = $(BUILD)/handoff/fsw.lef $(RELEASE_DIR)/handoff/fsw.lef $(FLOW_DIR)/final.def $(RELEASE_DIR)/flow/final.def \
                $(foreach file,$(RELEASE_FILES),--same $(BUILD)/handoff/$(file) $(RELEASE_DIR)/handoff/$(file))

RELEASE_OPTIONS ?=

compare-releases:
	@python3 scripts/compare_releases.py $(RELEASE_OPTIONS) $(RELEASE_VIEWS) > $(RELEASE_DIR)/compare_releases.txt 2>&1; \
	status=$$?; $(call verdict,$(RELEASE_DIR)/compare_releases.txt,release views)

# The comparison must reject the abstract with two pins exchanged that
# test-handoff writes.
test-compare-releases:
	@test -s $(BUILD)/handoff_swapped/fsw.lef || { echo "test-compare-releases: no swapped abstract, run make test-handoff"; exit 1; }
	@python3 scripts/compare_releases.py $(BUILD)/handoff/fsw.lef $(BUILD)/handoff_swapped/fsw.lef \
	    $(FLOW_DIR)/final.def $(ECO_DIR)/flow/final.def > $(ECO_DIR)/compare_swapped.txt 2>&1; \
	status=$$?; $(call caught,test-compare-releases,$(ECO_DIR)/compare_swapped.txt,^FAIL  release views: fsw.lef differs)

# ==================================================================
# Release 1.2: own checks and views of the ECO 2 layout
# ==================================================================

ECO2_CHECKS = BUILD=$(ECO2_DIR) SYNTH_DIR=$(ECO2_SYNTH_DIR) FLOW_DIR=$(ECO2_FLOW_DIR) SOURCE_ROOT=$(ECO2_SRC) \
              RTL_FILES='$$(sort $$(wildcard $(ECO2_SRC)/rtl/*.v))'

.PHONY: eco2-own-checks eco2-handoff test-eco-rectify test-eco-proof

eco2-own-checks:
	@test -s $(ECO2_DIR)/flow/final.def || { echo "FAIL  eco2 own checks: no ECO 2 layout, run make eco2"; exit 1; }
	@$(MAKE) --no-print-directory -k $(ECO2_CHECKS) views own-checks

eco2-handoff:
	@test -s $(ECO2_DIR)/flow/final.def || { echo "FAIL  eco2 handoff: no ECO 2 layout, run make eco2"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory $(ECO2_CHECKS) handoff || status=1; \
	$(MAKE) --no-print-directory compare-releases RELEASE_DIR=$(ECO2_DIR) || status=1; \
	exit $$status

# The patch search must refuse a new netlist that adds no register: the
# release 1.1 layout netlist against itself.
# The proof must refuse the release 1.1 layout netlist against the ECO 2
# netlist.
test-eco-proof: eco eco2-synth
	@mkdir -p $(CHECK_DIR)
	@$(call eco_proof,$(CHECK_DIR)/unpatched_proof,$(ECO_FLOW_DIR)/final.v) > $(CHECK_DIR)/unpatched_proof.log 2>&1; \
	status=$$?; $(call caught,test-eco-proof,$(CHECK_DIR)/unpatched_proof.log,^FAIL  eco distinguish: [0-9]* pins differ)

test-eco-rectify: eco
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/eco_rectify.py --prefix eco2_ $(ECO_FLOW_DIR)/final.v $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.v \
	    $(ECO_LIBERTY) $(CHECK_DIR)/same_patch.tcl $(ECO_LEFS) > $(CHECK_DIR)/same_patch.log 2>&1; \
	status=$$?; $(call caught,test-eco-rectify,$(CHECK_DIR)/same_patch.log,^FAIL  eco rectify: the new netlist adds no register)
