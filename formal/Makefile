# ------------------------------------------------------------------
# Makefile  Murphi models of the link protocol and replay loop
# ------------------------------------------------------------------

MODEL_BUILD ?= $(abspath $(CURDIR)/../build/model)
export MODEL_BUILD

CHECK := ./check_model.sh

# ==================================================================
# Rule options
# ==================================================================

ABORT_FIX    := s/FIX_ABORT    : false/FIX_ABORT    : true/
GUARD_FIX    := s/FIX_RESTART  : 0/FIX_RESTART  : 1/
RESTART_FIX  := s/FIX_RESTART  : 0/FIX_RESTART  : 2/
WORDS_FIX    := s/FIX_WORDS    : false/FIX_WORDS    : true/
UP_START     := s/START_UP     : false/START_UP     : true/
RUNS_FIX     := s/FIX_RUNS     : false/FIX_RUNS     : true/
NO_FAULTS    := s/MAX_FAULTS   : 1/MAX_FAULTS   : 0/
NO_EVENTS    := s/MAX_EVENTS   : 1/MAX_EVENTS   : 0/
NO_RESETS    := s/MAX_RESETS   : 1/MAX_RESETS   : 0/
NO_REVERSE   := s/REVERSE      : true/REVERSE      : false/
TWO_FRAMES   := s/NF           : 3/NF           : 2/
NO_LIVENESS  := /^liveness/,$$d
NO_ANSWER    := s/ANSWER       : 0/ANSWER       : 1/
ANSWER_RULE  := s/ANSWER       : 0/ANSWER       : 2/
NO_GUARD     := s/ANSWER       : 0/ANSWER       : 3/

HEADER_FIX   := s/HEADER_FIRST : false/HEADER_FIRST : true/
CONTROL_FIX  := s/CONTROL_WAIT : false/CONTROL_WAIT : true/
RESERVE_ONE  := s/RESERVE      : 3/RESERVE      : 1/
SLOW_SYNC    := s/SYNC_LAG     : 2/SYNC_LAG     : 3/
FRAME_ANYWAY := s/cycle <= 3)) \& free >= RESERVE then/cycle <= 3)) then/
SKIP_A_WORD  := s/      next_read := 1;/      next_read := 2;/

# deliberate faults that the checks must catch
EARLY_ACK    := s/ \& !(FIX_RUNS \& a_in_frame)//
CREDIT_BUG   := s/> outstanding(vc_of(a_source))/>= outstanding(vc_of(a_source))/
SEQUENCE_BUG := s/  b_expected := (b_expected + 1) % M;/  b_expected := b_expected;/

# ==================================================================
# Runs
# ==================================================================

ECO2_RULES   := '$(ABORT_FIX)' '$(RESTART_FIX)' '$(WORDS_FIX)' '$(RUNS_FIX)' '$(NO_FAULTS)' '$(NO_REVERSE)' '$(TWO_FRAMES)'

.PHONY: model link answer pipeline

model: link answer pipeline

link:
	$(CHECK) link_protocol.m link_spec "replay without ABORT begins inside a frame" '$(NO_EVENTS)' '$(NO_RESETS)'
	$(CHECK) link_protocol.m link_abort "receiver inside the sender" '$(ABORT_FIX)' '$(NO_FAULTS)'
	$(CHECK) link_protocol.m link_guard "receiver inside the sender" '$(ABORT_FIX)' '$(GUARD_FIX)' '$(NO_FAULTS)' '$(NO_REVERSE)' '$(TWO_FRAMES)'
	$(CHECK) link_protocol.m link_events pass '$(ABORT_FIX)' '$(RESTART_FIX)' '$(WORDS_FIX)' '$(RUNS_FIX)' '$(NO_FAULTS)' '$(NO_REVERSE)' '$(TWO_FRAMES)'
	$(CHECK) link_protocol.m link_faults pass '$(ABORT_FIX)' '$(RESTART_FIX)' '$(WORDS_FIX)' '$(RUNS_FIX)' '$(NO_EVENTS)' '$(NO_RESETS)' '$(NO_LIVENESS)'
	$(CHECK) link_protocol.m link_wrap "receiver inside the sender's window" '$(ABORT_FIX)' '$(RESTART_FIX)' '$(RUNS_FIX)' '$(UP_START)' '$(NO_FAULTS)' '$(NO_REVERSE)' '$(TWO_FRAMES)'
	$(CHECK) link_protocol.m link_wrap_fixed pass '$(ABORT_FIX)' '$(RESTART_FIX)' '$(WORDS_FIX)' '$(RUNS_FIX)' '$(UP_START)' '$(NO_FAULTS)' '$(NO_REVERSE)' '$(TWO_FRAMES)'
	$(CHECK) link_protocol.m link_early_ack "where a header was expected" '$(ABORT_FIX)' '$(RESTART_FIX)' '$(WORDS_FIX)' '$(RUNS_FIX)' '$(EARLY_ACK)' '$(UP_START)' '$(NO_FAULTS)' '$(NO_REVERSE)' '$(TWO_FRAMES)'
	$(CHECK) link_protocol.m link_credit "without a promised slot" '$(ABORT_FIX)' '$(RESTART_FIX)' '$(CREDIT_BUG)'
	$(CHECK) link_protocol.m link_sequence "committed out of order" '$(ABORT_FIX)' '$(RESTART_FIX)' '$(SEQUENCE_BUG)'

# The answer runs prove progress over some 6 to 14 million states.
answer: export MODEL_LIMIT ?= 900
answer:
	$(CHECK) link_protocol.m answer_none 'the link up" violated' $(ECO2_RULES) '$(NO_ANSWER)' '$(UP_START)'
	$(CHECK) link_protocol.m answer_bringup pass $(ECO2_RULES) '$(ANSWER_RULE)' '$(NO_EVENTS)'
	$(CHECK) link_protocol.m answer_realign pass $(ECO2_RULES) '$(ANSWER_RULE)' '$(UP_START)'
	$(CHECK) link_protocol.m answer_no_guard "answer to a pair written while the far end was up" $(ECO2_RULES) '$(NO_GUARD)' '$(NO_EVENTS)'

pipeline:
	$(CHECK) replay_pipeline.m pipe_spec "first replayed word later than the bound"
	$(CHECK) replay_pipeline.m pipe_header "first replayed word later than the bound" '$(HEADER_FIX)'
	$(CHECK) replay_pipeline.m pipe_control "first replayed word later than the bound" '$(CONTROL_FIX)'
	$(CHECK) replay_pipeline.m pipe_fixed pass '$(HEADER_FIX)' '$(CONTROL_FIX)' '$(SLOW_SYNC)'
	$(CHECK) replay_pipeline.m pipe_reserve "first replayed word later than the bound" '$(HEADER_FIX)' '$(CONTROL_FIX)' '$(RESERVE_ONE)'
	$(CHECK) replay_pipeline.m pipe_overflow "written while full" '$(HEADER_FIX)' '$(CONTROL_FIX)' '$(FRAME_ANYWAY)'
	$(CHECK) replay_pipeline.m pipe_order "out of order" '$(HEADER_FIX)' '$(CONTROL_FIX)' '$(SKIP_A_WORD)'
