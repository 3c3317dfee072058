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
NO_LOSSES    := s/LOSSES       : true/LOSSES       : false/
NO_RESET_A   := s/RESET_A      : true/RESET_A      : false/
NO_RESET_B   := s/RESET_B      : true/RESET_B      : false/
NO_REVERSE   := s/REVERSE      : true/REVERSE      : false/
TWO_FRAMES   := s/NF           : 3/NF           : 2/
NO_LIVENESS  := /^liveness/,$$d
NO_ANSWER    := s/ANSWER       : 0/ANSWER       : 1/
ANSWER_RULE  := s/ANSWER       : 0/ANSWER       : 2/
NO_GUARD     := s/ANSWER       : 0/ANSWER       : 3/
HOLDS        := s/MAX_HOLDS    : 0/MAX_HOLDS    : 1/
TWO_HOLDS    := s/MAX_HOLDS    : 0/MAX_HOLDS    : 2/
SHORT_HOLDS  := s/SILENCE      : 1/SILENCE      : 0/
IN_RESTART   := s/HOLD_RESET   : 0/HOLD_RESET   : 1/
RESTART_DOWN := s/HOLD_RESET   : 0/HOLD_RESET   : 2/
SHORT_LINE   := s/  C            : 3; /  C            : 2; /
MEET_REPLAY  := s/MEET_REPLAY  : false/MEET_REPLAY  : true/
MEET_NACK    := s/MEET_NACK    : false/MEET_NACK    : true/
MEET_INIT    := s/MEET_INIT    : false/MEET_INIT    : true/
MEET_RESTART := s/MEET_RESTART : false/MEET_RESTART : true/
MEET_STALE   := s/MEET_STALE   : false/MEET_STALE   : true/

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
WINDOW_LOST  := s/^  a_quiet := true;/  a_quiet := true; a_base := a_next; a_send := a_next;/
HELD_WRITES  := s/ \& !a_hold$$//

# ==================================================================
# Runs
# ==================================================================

ECO2_RULES   := '$(ABORT_FIX)' '$(RESTART_FIX)' '$(WORDS_FIX)' '$(RUNS_FIX)' '$(NO_FAULTS)' '$(NO_REVERSE)' '$(TWO_FRAMES)'

# The link event of a run from both ends up: an alignment loss of either
# end, a core reset of A, or a core reset of B. One run with all three
# took 308 s, so each has its own run.
LOSS_ONLY    := '$(NO_RESETS)'
RESET_A_ONLY := '$(NO_LOSSES)' '$(NO_RESET_B)'
RESET_B_ONLY := '$(NO_LOSSES)' '$(NO_RESET_A)'

# Holds run with every rule change and with the ALIGN of an up end of
# the link runs, which stands for any far end that realigns a held one.
# A hold that the far end finds silent takes both ends down and costs
# most. With a core reset, a second hold or the answer rule, it needs a
# line of two words, and at three words each reset has a run of its own
# with the holds that start in its restart.
HOLD_RULES   := '$(ABORT_FIX)' '$(RESTART_FIX)' '$(WORDS_FIX)' '$(RUNS_FIX)' '$(NO_REVERSE)' '$(TWO_FRAMES)'

# Each variant is a target of its own, so that make -j runs several at
# once. The longest runs come first.
LINK_RUNS     := link_events link_faults link_spec link_abort link_guard \
                 link_wrap link_wrap_fixed link_early_ack link_credit link_sequence
ANSWER_RUNS   := answer_realign answer_bringup answer_reset_a answer_reset_b \
                 answer_none answer_none_reset_a answer_none_reset_b answer_no_guard
HOLD_RUNS     := hold_bringup hold_reset_a hold_twice hold_answer hold_any_reset \
                 hold_reset_b hold_answer_silent hold_events hold_faults \
                 hold_no_answer hold_fault_window hold_fault_writes
PIPELINE_RUNS := pipe_spec pipe_header pipe_control pipe_fixed pipe_reserve \
                 pipe_overflow pipe_order

.PHONY: model link answer hold pipeline $(LINK_RUNS) $(ANSWER_RUNS) $(HOLD_RUNS) $(PIPELINE_RUNS)

model: link answer hold pipeline
link: $(LINK_RUNS)
answer: $(ANSWER_RUNS)
hold: $(HOLD_RUNS)
pipeline: $(PIPELINE_RUNS)

link_spec:
	$(CHECK) link_protocol.m $@ "replay without ABORT begins inside a frame" '$(NO_EVENTS)' '$(NO_RESETS)'
link_abort:
	$(CHECK) link_protocol.m $@ "receiver inside the sender" '$(ABORT_FIX)' '$(NO_FAULTS)'
link_guard:
	$(CHECK) link_protocol.m $@ "receiver inside the sender" '$(ABORT_FIX)' '$(GUARD_FIX)' '$(NO_FAULTS)' '$(NO_REVERSE)' '$(TWO_FRAMES)'
link_events:
	$(CHECK) link_protocol.m $@ pass '$(ABORT_FIX)' '$(RESTART_FIX)' '$(WORDS_FIX)' '$(RUNS_FIX)' '$(NO_FAULTS)' '$(NO_REVERSE)' '$(TWO_FRAMES)'
link_faults:
	$(CHECK) link_protocol.m $@ pass '$(ABORT_FIX)' '$(RESTART_FIX)' '$(WORDS_FIX)' '$(RUNS_FIX)' '$(NO_EVENTS)' '$(NO_RESETS)' '$(NO_LIVENESS)'
link_wrap:
	$(CHECK) link_protocol.m $@ "receiver inside the sender's window" '$(ABORT_FIX)' '$(RESTART_FIX)' '$(RUNS_FIX)' '$(UP_START)' '$(NO_FAULTS)' '$(NO_REVERSE)' '$(TWO_FRAMES)'
link_wrap_fixed:
	$(CHECK) link_protocol.m $@ pass '$(ABORT_FIX)' '$(RESTART_FIX)' '$(WORDS_FIX)' '$(RUNS_FIX)' '$(UP_START)' '$(NO_FAULTS)' '$(NO_REVERSE)' '$(TWO_FRAMES)'
link_early_ack:
	$(CHECK) link_protocol.m $@ "where a header was expected" '$(ABORT_FIX)' '$(RESTART_FIX)' '$(WORDS_FIX)' '$(RUNS_FIX)' '$(EARLY_ACK)' '$(UP_START)' '$(NO_FAULTS)' '$(NO_REVERSE)' '$(TWO_FRAMES)'
link_credit:
	$(CHECK) link_protocol.m $@ "without a promised slot" '$(ABORT_FIX)' '$(RESTART_FIX)' '$(CREDIT_BUG)'
link_sequence:
	$(CHECK) link_protocol.m $@ "committed out of order" '$(ABORT_FIX)' '$(RESTART_FIX)' '$(SEQUENCE_BUG)'

# Every answer run proves progress over at most 6 million states.
answer_none:
	$(CHECK) link_protocol.m $@ 'the link up" violated' $(ECO2_RULES) '$(NO_ANSWER)' '$(UP_START)' $(LOSS_ONLY)
answer_none_reset_a:
	$(CHECK) link_protocol.m $@ 'the link up" violated' $(ECO2_RULES) '$(NO_ANSWER)' '$(UP_START)' $(RESET_A_ONLY)
answer_none_reset_b:
	$(CHECK) link_protocol.m $@ 'the link up" violated' $(ECO2_RULES) '$(NO_ANSWER)' '$(UP_START)' $(RESET_B_ONLY)
answer_bringup:
	$(CHECK) link_protocol.m $@ pass $(ECO2_RULES) '$(ANSWER_RULE)' '$(NO_EVENTS)'
answer_realign:
	$(CHECK) link_protocol.m $@ pass $(ECO2_RULES) '$(ANSWER_RULE)' '$(UP_START)' $(LOSS_ONLY)
answer_reset_a:
	$(CHECK) link_protocol.m $@ pass $(ECO2_RULES) '$(ANSWER_RULE)' '$(UP_START)' $(RESET_A_ONLY)
answer_reset_b:
	$(CHECK) link_protocol.m $@ pass $(ECO2_RULES) '$(ANSWER_RULE)' '$(UP_START)' $(RESET_B_ONLY)
answer_no_guard:
	$(CHECK) link_protocol.m $@ "answer to a pair written while the far end was up" $(ECO2_RULES) '$(NO_GUARD)' '$(NO_EVENTS)'

hold_events:
	$(CHECK) link_protocol.m $@ pass $(HOLD_RULES) '$(HOLDS)' '$(NO_FAULTS)' '$(UP_START)' '$(NO_EVENTS)' '$(MEET_REPLAY)'
hold_bringup:
	$(CHECK) link_protocol.m $@ pass $(HOLD_RULES) '$(HOLDS)' '$(NO_FAULTS)' '$(NO_EVENTS)' '$(MEET_REPLAY)' '$(MEET_INIT)' '$(MEET_RESTART)'
hold_answer:
	$(CHECK) link_protocol.m $@ pass $(HOLD_RULES) '$(HOLDS)' '$(NO_FAULTS)' '$(ANSWER_RULE)' '$(SHORT_HOLDS)' '$(UP_START)' '$(NO_EVENTS)' '$(MEET_REPLAY)'
hold_faults:
	$(CHECK) link_protocol.m $@ pass $(HOLD_RULES) '$(HOLDS)' '$(SHORT_HOLDS)' '$(UP_START)' '$(NO_EVENTS)' '$(MEET_REPLAY)' '$(MEET_NACK)' '$(NO_LIVENESS)'
hold_reset_a:
	$(CHECK) link_protocol.m $@ pass $(HOLD_RULES) '$(HOLDS)' '$(NO_FAULTS)' '$(IN_RESTART)' '$(UP_START)' $(RESET_A_ONLY) '$(MEET_REPLAY)' '$(MEET_INIT)' '$(MEET_RESTART)'
hold_reset_b:
	$(CHECK) link_protocol.m $@ pass $(HOLD_RULES) '$(HOLDS)' '$(NO_FAULTS)' '$(RESTART_DOWN)' '$(UP_START)' $(RESET_B_ONLY) '$(MEET_REPLAY)' '$(MEET_INIT)' '$(MEET_RESTART)'
hold_any_reset:
	$(CHECK) link_protocol.m $@ pass $(HOLD_RULES) '$(HOLDS)' '$(NO_FAULTS)' '$(SHORT_LINE)' '$(UP_START)' '$(NO_LOSSES)' '$(MEET_REPLAY)' '$(MEET_INIT)' '$(MEET_RESTART)' '$(MEET_STALE)'
hold_twice:
	$(CHECK) link_protocol.m $@ pass $(HOLD_RULES) '$(TWO_HOLDS)' '$(NO_FAULTS)' '$(SHORT_LINE)' '$(UP_START)' '$(NO_EVENTS)' '$(MEET_REPLAY)' '$(MEET_INIT)'
hold_answer_silent:
	$(CHECK) link_protocol.m $@ pass $(HOLD_RULES) '$(HOLDS)' '$(NO_FAULTS)' '$(ANSWER_RULE)' '$(SHORT_LINE)' '$(UP_START)' '$(NO_EVENTS)' '$(MEET_REPLAY)'
hold_no_answer:
	$(CHECK) link_protocol.m $@ 'the link up" violated' $(HOLD_RULES) '$(HOLDS)' '$(NO_FAULTS)' '$(NO_ANSWER)' '$(SHORT_HOLDS)' '$(UP_START)' '$(NO_EVENTS)'
hold_fault_window:
	$(CHECK) link_protocol.m $@ "receiver inside the sender's window" $(HOLD_RULES) '$(HOLDS)' '$(NO_FAULTS)' '$(NO_EVENTS)' '$(WINDOW_LOST)'
hold_fault_writes:
	$(CHECK) link_protocol.m $@ "far end brought up by a held end" $(HOLD_RULES) '$(HOLDS)' '$(NO_FAULTS)' '$(NO_EVENTS)' '$(HELD_WRITES)'

pipe_spec:
	$(CHECK) replay_pipeline.m $@ "first replayed word later than the bound"
pipe_header:
	$(CHECK) replay_pipeline.m $@ "first replayed word later than the bound" '$(HEADER_FIX)'
pipe_control:
	$(CHECK) replay_pipeline.m $@ "first replayed word later than the bound" '$(CONTROL_FIX)'
pipe_fixed:
	$(CHECK) replay_pipeline.m $@ pass '$(HEADER_FIX)' '$(CONTROL_FIX)' '$(SLOW_SYNC)'
pipe_reserve:
	$(CHECK) replay_pipeline.m $@ "first replayed word later than the bound" '$(HEADER_FIX)' '$(CONTROL_FIX)' '$(RESERVE_ONE)'
pipe_overflow:
	$(CHECK) replay_pipeline.m $@ "written while full" '$(HEADER_FIX)' '$(CONTROL_FIX)' '$(FRAME_ANYWAY)'
pipe_order:
	$(CHECK) replay_pipeline.m $@ "out of order" '$(HEADER_FIX)' '$(CONTROL_FIX)' '$(SKIP_A_WORD)'
