# ------------------------------------------------------------------
# two_switch.mk  Two switches joined link to link
# ------------------------------------------------------------------

# Sources under test: the ECO 2 copy, and release 1.1 for the before
# figures. The long case puts nearly all of the round trip on one line,
# the other case none.
TWO_SWITCH_DIR        ?= $(BUILD)/two_switch
TWO_SWITCH_SRC        ?= $(BUILD)/eco2/src
TWO_SWITCH_BEFORE_SRC ?= $(BUILD)/eco/src
TWO_SWITCH_CASES      := long none
TWO_SWITCH_BENCH      := $(addprefix tests/two_switch/,two_switch_pkg.sv two_switch_line.sv two_switch_side.sv two_switch_tb.sv)

# The testbench's transmit-pin monitor of release 1.2 checks both
# releases.
TWO_SWITCH_MONITOR ?= $(TWO_SWITCH_SRC)/tb/tx_monitor.sv

# Realignment bound with the far end up, R + 212 cycles and at least 224,
# R being the two line delays (specification section 3.9)
TWO_SWITCH_BOUND_EXTRA ?= 212
TWO_SWITCH_BOUND_FLOOR ?= 224

# On release 1.1 an idle realignment waits up to 399,360 cycles for the
# far end's periodic ALIGN (specification section 3.10), about three
# minutes of simulation for each case, so the before runs leave the idle
# cases out unless this is 1.
TWO_SWITCH_BEFORE_IDLE ?= 0

TWO_SWITCH_ARGS        = -nospecify +realign_extra=$(TWO_SWITCH_BOUND_EXTRA) +realign_floor=$(TWO_SWITCH_BOUND_FLOOR) +steady=1 +second_reset=1
TWO_SWITCH_BEFORE_ARGS = -nospecify +realign_extra=$(TWO_SWITCH_BOUND_EXTRA) +realign_floor=$(TWO_SWITCH_BOUND_FLOOR) +before=1 +steady=1 \
                         +idle=$(TWO_SWITCH_BEFORE_IDLE) +wait_cycles=$(if $(filter 1,$(TWO_SWITCH_BEFORE_IDLE)),800000,100000) \
                         +limit_us=$(if $(filter 1,$(TWO_SWITCH_BEFORE_IDLE)),60000,20000)

# Release 2.1: each side holds its link through LINK_HOLD (8'h53) under
# load, for less and for more than ALIGN_WATCH and within one packet, and
# a core reset clears a written hold. The bounds are those of
# specification section 3.11, in cycles from the command: the last link
# word at the pins by TWO_SWITCH_DRAIN, and link up by 2R +
# TWO_SWITCH_RELEASE_EXTRA after the release, or 2R +
# TWO_SWITCH_RELEASE_EXTRA_LONG after the minimum hold.
TWO_SWITCH_HOLD_DIR           ?= $(BUILD)/two_switch_hold
TWO_SWITCH_HOLD_SRC           ?= $(BUILD)/release21/src
TWO_SWITCH_HOLD_BAD_SRC       ?= $(BUILD)/release2/src
TWO_SWITCH_HOLD_SHORT         ?= 300
TWO_SWITCH_HOLD_LONG          ?= 2000
TWO_SWITCH_MINIMUM_HOLD       ?= 1100
TWO_SWITCH_DRAIN              ?= 36
TWO_SWITCH_RELEASE_EXTRA      ?= 395
TWO_SWITCH_RELEASE_EXTRA_LONG ?= 165

# A plusarg counts where it first stands, so each run adds its own.
TWO_SWITCH_HOLD_EVENTS = -nospecify +steady=0 +loaded=0 +idle=0 +hold=1 \
                         +hold_short=$(TWO_SWITCH_HOLD_SHORT) +hold_long=$(TWO_SWITCH_HOLD_LONG) \
                         +minimum_hold=$(TWO_SWITCH_MINIMUM_HOLD) +drain_cycles=$(TWO_SWITCH_DRAIN) \
                         +release_extra_long=$(TWO_SWITCH_RELEASE_EXTRA_LONG)
TWO_SWITCH_HOLD_ARGS   = $(TWO_SWITCH_HOLD_EVENTS) +hold_reset=1 +release_extra=$(TWO_SWITCH_RELEASE_EXTRA)

.PHONY: two-switch two-switch-before test-two-switch two-switch-hold test-two-switch-hold test-two-switch-hold-next

# two_switch_list SOURCES, LIST
two_switch_list = test -d $(1)/rtl || { echo "FAIL  two switch: no sources in $(1)"; exit 1; }; \
    test -s $(TWO_SWITCH_MONITOR) || { echo "FAIL  two switch: no transmit monitor $(TWO_SWITCH_MONITOR)"; exit 1; }; \
    printf '%s\n' $(1)/rtl/*.v $(KIT_MODELS) $(TWO_SWITCH_MONITOR) $(TWO_SWITCH_BENCH) > $(2)

# two_switch_run SOURCES, NAME, PLUSARGS: the cases one after the other,
# since the simulator takes more than its one thread; every run must
# print its PASS line
two_switch_run = mkdir -p $(TWO_SWITCH_DIR); \
    $(call two_switch_list,$(1),$(TWO_SWITCH_DIR)/$(2).f); \
    for case in $(TWO_SWITCH_CASES); do \
        ( start=$$(date +%s); \
          $(call sim_timed_command,$(TWO_SWITCH_DIR)/$(2).f,two_switch_tb,$(TWO_SWITCH_DIR)/$(2)_$$case.log,$(3) +delays=$$case,3600); \
          echo $$? > $(TWO_SWITCH_DIR)/$(2)_$$case.status; \
          echo "INFO  $(2) $$case: $$(( $$(date +%s) - start )) s" >> $(TWO_SWITCH_DIR)/$(2)_$$case.log ); \
    done; \
    status=0; \
    for case in $(TWO_SWITCH_CASES); do \
        log=$(TWO_SWITCH_DIR)/$(2)_$$case.log; \
        grep -E '^(FIGURE|PASS|FAIL|INFO  $(2))' $$log; \
        if [ "$$(cat $(TWO_SWITCH_DIR)/$(2)_$$case.status)" != 0 ]; then echo "FAIL  $(2) $$case: exit $$(cat $(TWO_SWITCH_DIR)/$(2)_$$case.status), see $$log"; status=1; \
        elif ! grep -q '^PASS' $$log; then echo "FAIL  $(2) $$case: no PASS line, see $$log"; status=1; fi; \
    done

two-switch:
	@$(call two_switch_run,$(TWO_SWITCH_SRC),two_switch,$(TWO_SWITCH_ARGS)); exit $$status

# The long wait of release 1.1 is its expected figure, not a failure.
two-switch-before:
	@echo "two switch before: release 1.1 sources $(TWO_SWITCH_BEFORE_SRC)$(if $(filter 1,$(TWO_SWITCH_BEFORE_IDLE)),, (idle cases left out))"
	@$(call two_switch_run,$(TWO_SWITCH_BEFORE_SRC),two_switch_before,$(TWO_SWITCH_BEFORE_ARGS)); exit $$status

# The transmit rules must catch the doubled IDLE word of release 1.1
# written back into the patched transmitter, and the delivery check a
# frame that the west egress delivers twice.
test-two-switch:
	@mkdir -p $(TWO_SWITCH_DIR)
	python3 tests/cases/doubled_idle.py $(TWO_SWITCH_SRC)/rtl $(TWO_SWITCH_DIR)/doubled_idle
	@$(call two_switch_list,$(TWO_SWITCH_DIR)/doubled_idle,$(TWO_SWITCH_DIR)/doubled_idle.f)
	@$(call sim_timed_command,$(TWO_SWITCH_DIR)/doubled_idle.f,two_switch_tb,$(TWO_SWITCH_DIR)/doubled_idle.log,-nospecify +delays=none +steady=0 +loaded=0 +idle=0,900); \
	status=$$?; grep -q '^PASS' $(TWO_SWITCH_DIR)/doubled_idle.log && status=0 || status=1; \
	$(call caught,test-two-switch,$(TWO_SWITCH_DIR)/doubled_idle.log,^RULE .*IDLE written 2 cycles after the last word. an IDLE)
	@$(call two_switch_list,$(TWO_SWITCH_SRC),$(TWO_SWITCH_DIR)/doubled_frame.f)
	@echo tests/cases/doubled_frame.sv >> $(TWO_SWITCH_DIR)/doubled_frame.f
	@$(call sim_timed_command,$(TWO_SWITCH_DIR)/doubled_frame.f,doubled_frame_tb,$(TWO_SWITCH_DIR)/doubled_frame.log,-nospecify +delays=none +steady=0 +idle=0 +only=1,900); \
	status=$$?; grep -q '^PASS' $(TWO_SWITCH_DIR)/doubled_frame.log && status=0 || status=1; \
	$(call caught,test-two-switch,$(TWO_SWITCH_DIR)/doubled_frame.log,^ERROR .* frame 1/[0-9]*/[0-9]* delivered twice)

# The hold runs write into a folder of their own, with release 2.1's
# transmit monitor.
two-switch-hold test-two-switch-hold test-two-switch-hold-next: TWO_SWITCH_DIR = $(TWO_SWITCH_HOLD_DIR)
two-switch-hold test-two-switch-hold test-two-switch-hold-next: TWO_SWITCH_MONITOR = $(TWO_SWITCH_HOLD_SRC)/tb/tx_monitor.sv

two-switch-hold:
	@$(call two_switch_run,$(TWO_SWITCH_HOLD_SRC),two_switch_hold,$(TWO_SWITCH_HOLD_ARGS)); exit $$status

# Release 2.0 ignores a write to 8'h53, so its held side keeps sending:
# the quiet-pins check must fail on the first hold. The release bound is
# seen to fail on release 2.1 with 400 cycles taken off it.
test-two-switch-hold:
	@mkdir -p $(TWO_SWITCH_DIR)
	@$(call two_switch_list,$(TWO_SWITCH_HOLD_BAD_SRC),$(TWO_SWITCH_DIR)/ignored_hold.f)
	@$(call sim_timed_command,$(TWO_SWITCH_DIR)/ignored_hold.f,two_switch_tb,$(TWO_SWITCH_DIR)/ignored_hold.log,$(TWO_SWITCH_HOLD_EVENTS) +release_extra=$(TWO_SWITCH_RELEASE_EXTRA) \
	    +delays=none +only=1,900); \
	status=$$?; grep -q '^PASS' $(TWO_SWITCH_DIR)/ignored_hold.log && status=0 || status=1; \
	$(call caught,test-two-switch-hold,$(TWO_SWITCH_DIR)/ignored_hold.log,^ERROR .* link words at the held side.s transmit pins after the drain time)
	@$(call two_switch_list,$(TWO_SWITCH_HOLD_SRC),$(TWO_SWITCH_DIR)/short_bound.f)
	@$(call sim_timed_command,$(TWO_SWITCH_DIR)/short_bound.f,two_switch_tb,$(TWO_SWITCH_DIR)/short_bound.log,$(TWO_SWITCH_HOLD_EVENTS) \
	    +release_extra=$$(( $(TWO_SWITCH_RELEASE_EXTRA) - 400 )) +delays=none +only=1,900); \
	status=$$?; grep -q '^PASS' $(TWO_SWITCH_DIR)/short_bound.log && status=0 || status=1; \
	$(call caught,test-two-switch-hold,$(TWO_SWITCH_DIR)/short_bound.log,^ERROR .* link up .* cycles after the release. bound)

# A link that replays from next after INIT loses no frame, because the
# far end's NACK brings the replay back to base, so the first replayed
# header after a release must catch it. The first hold with no line delay
# leaves the far end's replay frames to send.
test-two-switch-hold-next:
	@mkdir -p $(TWO_SWITCH_DIR)
	python3 tests/cases/replay_from_next.py $(TWO_SWITCH_HOLD_SRC)/rtl $(TWO_SWITCH_DIR)/replay_from_next
	@$(call two_switch_list,$(TWO_SWITCH_DIR)/replay_from_next,$(TWO_SWITCH_DIR)/replay_from_next.f)
	@$(call sim_timed_command,$(TWO_SWITCH_DIR)/replay_from_next.f,two_switch_tb,$(TWO_SWITCH_DIR)/replay_from_next.log,$(TWO_SWITCH_HOLD_EVENTS) \
	    +release_extra=$(TWO_SWITCH_RELEASE_EXTRA) +delays=none +only=1,900); \
	status=$$?; grep -q '^PASS' $(TWO_SWITCH_DIR)/replay_from_next.log && status=0 || status=1; \
	$(call caught,test-two-switch-hold-next,$(TWO_SWITCH_DIR)/replay_from_next.log,^ERROR .* first replayed header after the release carries [0-9]*. base [0-9]*)
