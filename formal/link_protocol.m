-- ------------------------------------------------------------------
-- link_protocol.m  Go-back-N link protocol with credit and initialization
-- ------------------------------------------------------------------

-- ==================================================================
-- Sizes and rule options
-- ==================================================================

const
  M            : 4;       -- sequence modulus
  W            : 2;       -- replay window, frames
  NV           : 1;       -- virtual channels
  S            : 2;       -- slots of a region for this link
  NF           : 3;       -- frames offered by the source
  C            : 3;       -- words a channel holds
  MAX_FAULTS   : 1;       -- corrupted, lost or dropped words
  MAX_EVENTS   : 1;       -- alignment losses and core resets
  MAX_RESETS   : 1;       -- core resets among the events
  LOSSES       : true;    -- alignment losses among the events
  RESET_A      : true;    -- core resets of A among the events
  RESET_B      : true;    -- core resets of B among the events
  FIX_ABORT    : false;   -- every replay starts with ABORT, INIT ends a frame
  FIX_RESTART  : 0;       -- 1 ignores stale handshake words, 2 also INIT
  FIX_WORDS    : false;   -- restart set in every word after a reset, no ack in it
  START_UP     : false;   -- start up, with the numbers at M - 2
  FIX_RUNS     : false;   -- INIT once aligned, one replay for a run of INITs
  REVERSE      : true;    -- B sends frames that carry ack and credit
  ANSWER       : 0;       -- ALIGN from an up end: 0 whenever the far end is
                          -- not aligned, 1 none, 2 answer rule, 3 no guard
  MAX_HOLDS    : 0;       -- LINK_HOLD of either end set and released
  SILENCE      : 1;       -- far end of a held end finds it silent: 0 never,
                          -- 1 either way, 2 always before the release
  HOLD_RESET   : 0;       -- holds 1 only while an end has its restart flag,
                          -- 2 only while it has it and is not aligned
  MEET_REPLAY  : false;   -- a hold must meet a replay
  MEET_NACK    : false;   -- a hold must meet a NACK
  MEET_INIT    : false;   -- a hold must meet an initialization
  MEET_RESTART : false;   -- a hold must meet a restart flag
  MEET_STALE   : false;   -- a hold must meet stale handshake words

-- ==================================================================
-- Types
-- ==================================================================

type
  Seq       : 0..M-1;
  Vc        : 0..NV-1;
  Cred      : 0..S;
  Id        : 0..NF-1;
  IdCount   : 0..NF;
  Slot      : 0..W-1;
  Index     : 0..C-1;
  Count     : 0..C;

  Kind      : enum { HDR, TRL, ABORT, ALIGN, INIT, INIT_ACK, ACK, NACK, RHDR, RTRL };
  LinkState : enum { DOWN, INITIALIZING, UP };
  Class     : enum { INSEQ, BEHIND, AHEAD, GARBAGE };

  Word : record
    kind    : Kind;
    seq     : Seq;
    ack     : Seq;
    credit  : array [Vc] of Cred;
    restart : boolean;
    stale   : boolean;
    stale_reply : boolean;
    id      : Id;
    vc      : Vc;
    bad     : boolean;
    replay  : boolean;
    close   : boolean;
    up_sent : boolean;
    held    : boolean;
  end;

  Channel : record
    count : Count;
    words : array [Index] of Word;
  end;

  Region : record
    count : 0..S;
    ids   : array [0..S-1] of Id;
  end;

  -- ALIGN spacing as each end can tell it from the words it reads
  AlignTrack : record
    chain  : boolean;   -- last ALIGN written while not up
    guard  : boolean;   -- last ALIGN written within ALIGN_GUARD
    seen   : boolean;   -- an ALIGN read since the receiver aligned
    owed   : boolean;   -- answer owed
  end;

-- ==================================================================
-- State
-- ==================================================================

var
  -- channels
  ab            : Channel;
  ba            : Channel;

  -- end A, frame sender
  a_aligned     : boolean;
  a_state       : LinkState;
  a_restart     : boolean;
  a_base        : Seq;
  a_next        : Seq;
  a_send        : Seq;
  a_in_frame    : boolean;
  a_current     : Seq;
  a_current_id  : Id;
  a_window      : array [Slot] of Id;
  a_credit      : array [Vc] of Cred;
  a_source      : IdCount;
  a_abort_due   : boolean;
  a_iack_count  : 0..2;
  a_iack_stale  : array [0..1] of boolean;
  a_replay_mark : boolean;
  a_init_run    : boolean;
  a_rx_valid    : boolean;
  a_rx_ack      : Seq;
  a_rx_credit   : array [Vc] of Cred;
  a_align       : AlignTrack;
  a_hold        : boolean;
  a_quiet       : boolean;   -- nothing read from A since its hold

  -- end B, frame receiver
  b_aligned     : boolean;
  b_state       : LinkState;
  b_restart     : boolean;
  b_expected    : Seq;
  b_nack_pend   : boolean;
  b_nack_due    : boolean;
  b_iack_count  : 0..2;
  b_iack_stale  : array [0..1] of boolean;
  b_tx_in_frame : boolean;
  b_in_frame    : boolean;
  b_class       : Class;
  b_stored      : boolean;
  b_seq         : Seq;
  b_id          : Id;
  b_vc          : Vc;
  b_queue       : array [Vc] of Region;
  b_align       : AlignTrack;
  b_hold        : boolean;
  b_quiet       : boolean;

  -- checking
  g_next        : IdCount;
  g_slack       : boolean;
  g_low         : IdCount;
  g_high        : IdCount;
  g_skew_ok     : boolean;
  g_tail_lost   : boolean;
  g_faults      : 0..MAX_FAULTS;
  g_events      : 0..MAX_EVENTS;
  g_resets      : 0..MAX_RESETS;
  g_holds       : 0..MAX_HOLDS;

-- ==================================================================
-- Functions
-- ==================================================================

function distance(first : Seq; last : Seq) : Seq;
begin
  return (last + M - first) % M;
end;

function vc_of(id : Id) : Vc;
begin
  return id % NV;
end;

function stale_on(ch : Channel) : boolean;
begin
  return exists j : Index do
    j < ch.count & (ch.words[j].kind = INIT | ch.words[j].kind = INIT_ACK)
    & ch.words[j].stale
  end;
end;

function restarting(down_only : boolean) : boolean;
begin
  return (a_restart & !(down_only & a_aligned))
         | (b_restart & !(down_only & b_aligned));
end;

function outstanding(v : Vc) : 0..W;
var n : 0..W;
begin
  n := 0;
  for s : Slot do
    if distance(a_base, (a_base + s) % M) < distance(a_base, a_next) then
      if vc_of(a_window[(a_base + s) % W]) = v then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function held(v : Vc) : 0..S+1;
begin
  if b_in_frame & b_stored & b_vc = v then
    return b_queue[v].count + 1;
  end;
  return b_queue[v].count;
end;

function credit_out(v : Vc) : Cred;
begin
  return S - b_queue[v].count;
end;

procedure push(var ch : Channel; w : Word);
begin
  assert ch.count < C "channel overflow";
  ch.words[ch.count] := w;
  ch.count := ch.count + 1;
end;

procedure remove(var ch : Channel; i : Index);
begin
  for j : Index do
    if j >= i & j < ch.count - 1 then
      ch.words[j] := ch.words[j + 1];
    end;
  end;
  ch.count := ch.count - 1;
  undefine ch.words[ch.count];
end;

procedure empty(var ch : Channel);
begin
  ch.count := 0;
  undefine ch.words;
end;

-- Handshake words in flight at a core reset, and replies to them, are
-- ignored by the end that was reset.
procedure mark_stale(var towards : Channel; var away : Channel);
begin
  for j : Index do
    if j < towards.count then
      if towards.words[j].kind = INIT | towards.words[j].kind = INIT_ACK then
        towards.words[j].stale := true;
      end;
    end;
    if j < away.count then
      if away.words[j].kind = INIT then
        away.words[j].stale_reply := true;
      end;
    end;
  end;
end;

-- word builders

function control_b(k : Kind) : Word;
var w : Word;
begin
  undefine w;
  w.kind := k;
  w.ack := b_expected;
  for v : Vc do
    w.credit[v] := credit_out(v);
  end;
  return w;
end;

function simple(k : Kind) : Word;
var w : Word;
begin
  undefine w;
  w.kind := k;
  return w;
end;

-- ALIGN pairs and answers (release 1.2)
-- An end that is not up writes ALIGN every 32 cycles, so the far end
-- reads two of them as a pair. One that is up waits for its guard, and
-- the far end reads its ALIGN words too far apart for a pair. An ALIGN
-- word written within the guard of the one before, across a change of
-- state or by an end without the guard, is taken as a pair, and one
-- written after it as none.
procedure send_align(var ch : Channel; var t : AlignTrack; up : boolean);
var w : Word;
begin
  w := simple(ALIGN);
  if ANSWER >= 2 then
    w.up_sent := up;
    w.close := t.guard | (t.chain & !up);
    t.chain := !up;
    t.guard := true;
  end;
  push(ch, w);
end;

-- The ALIGN that completes a pair read while aligned makes an up end
-- owe one answer.
procedure read_align(var t : AlignTrack; state : LinkState; w : Word);
begin
  if ANSWER >= 2 then
    if t.seen & w.close & state = UP then
      if w.up_sent then
        error "answer to a pair written while the far end was up";
      end;
      t.owed := true;
    end;
    t.seen := true;
  end;
end;

procedure clear_align(var t : AlignTrack);
begin
  t.chain := false;
  t.guard := false;
  t.seen := false;
  t.owed := false;
end;

-- ==================================================================
-- End A, transmit side
-- ==================================================================

procedure a_replay(n : Seq);
begin
  -- mark the first header of a replay that no ABORT word precedes
  a_replay_mark := !(a_in_frame | FIX_ABORT);
  if a_in_frame | FIX_ABORT then
    a_abort_due := true;
  end;
  a_in_frame := false;
  undefine a_current;
  undefine a_current_id;
  a_send := n;
end;

procedure a_apply_ack(ack : Seq; credit : array [Vc] of Cred; var accepted : boolean);
begin
  accepted := distance(a_base, ack) <= distance(a_base, a_next);
  if accepted then
    if distance(a_base, a_send) < distance(a_base, ack) then
      a_send := ack;
    end;
    for s : Slot do
      if distance(a_base, (a_base + s) % M) < distance(a_base, ack) then
        undefine a_window[(a_base + s) % W];
      end;
    end;
    a_base := ack;
    a_credit := credit;
  end;
end;

procedure a_fields(w : Word);
var accepted : boolean;
begin
  if a_restart then
    if !w.restart then
      a_base := w.ack;
      a_next := w.ack;
      a_send := w.ack;
      undefine a_window;
      a_credit := w.credit;
    end;
    a_restart := false;
  elsif w.restart then
    -- Without the change of case C1 the ack and credit of every word are
    -- applied, as the control-word rule first said.
    if !FIX_WORDS then
      a_apply_ack(w.ack, w.credit, accepted);
    end;
    a_replay(a_base);
  else
    a_apply_ack(w.ack, w.credit, accepted);
    a_replay(a_base);
  end;
end;

procedure a_going_down();
begin
  if a_in_frame then
    if distance(a_base, a_current) <= distance(a_base, a_next) then
      a_send := a_current;
    else
      a_send := a_base;
    end;
  end;
  a_in_frame := false;
  undefine a_current;
  undefine a_current_id;
  a_abort_due := false;
  a_replay_mark := false;
  a_init_run := false;
  a_align.seen := false;
  a_align.owed := false;
  a_rx_valid := false;
  undefine a_rx_ack;
  undefine a_rx_credit;
end;

-- ==================================================================
-- End B, receive side
-- ==================================================================

procedure b_end_frame();
begin
  b_in_frame := false;
  undefine b_class;
  undefine b_stored;
  undefine b_seq;
  undefine b_id;
  undefine b_vc;
end;

procedure b_nack(always : boolean);
begin
  if always | !b_nack_pend then
    b_nack_due := true;
  end;
  b_nack_pend := true;
end;

procedure b_commit(id : Id; v : Vc);
begin
  if id = g_next then
    g_next := id + 1;
  elsif g_slack & id >= g_low & id <= g_high then
    g_next := id + 1;
    g_slack := false;
  else
    error "frame committed out of order, twice or after a loss";
  end;
  b_queue[v].ids[b_queue[v].count] := id;
  b_queue[v].count := b_queue[v].count + 1;
  b_expected := (b_expected + 1) % M;
  b_nack_pend := false;
end;

procedure b_going_down();
begin
  b_end_frame();
  b_nack_due := false;
  b_tx_in_frame := false;
  b_align.seen := false;
  b_align.owed := false;
end;

-- Word at the header position of the receiver's word count.
procedure b_header(w : Word; garbage_in_sequence : boolean);
begin
  if w.kind = HDR & !w.bad then
    b_seq := w.seq;
    b_id := w.id;
    b_vc := w.vc;
    if w.seq = b_expected then
      b_class := INSEQ;
      b_stored := held(w.vc) < S;
    elsif distance(w.seq, b_expected) >= 1 & distance(w.seq, b_expected) <= M / 2 then
      b_class := BEHIND;
      b_stored := false;
    else
      b_class := AHEAD;
      b_stored := false;
    end;
  else
    if w.kind = TRL & !g_skew_ok then
      error "trailer word where a header was expected";
    end;
    b_class := GARBAGE;
    b_stored := false;
    if garbage_in_sequence then
      b_seq := b_expected;
    else
      b_seq := (b_expected + 1) % M;
    end;
  end;
  b_in_frame := true;
end;

-- Word at the trailer position of the receiver's word count.
procedure b_trailer(w : Word);
var good : boolean;
begin
  if w.kind = HDR then
    if w.replay then
      error "replay without ABORT begins inside a frame";
    end;
    if !g_skew_ok then
      error "header word where a trailer was expected";
    end;
  end;
  good := w.kind = TRL & !w.bad & b_class != GARBAGE;
  if good then
    good := w.id = b_id & w.seq = b_seq;
  end;
  switch b_class
  case INSEQ:
    if good & b_stored then
      b_commit(b_id, b_vc);
    elsif good then
      error "in-sequence frame arrived without a promised slot";
    else
      b_nack(true);
    end;
  case BEHIND:
    if !good then
      b_nack(false);
    end;
  case AHEAD:
    b_nack(false);
  case GARBAGE:
    b_nack(b_seq = b_expected);
  end;
  b_end_frame();
end;

-- ==================================================================
-- Start state
-- ==================================================================

-- With START_UP the link starts up and idle with the numbers at M - 2,
-- as after a long run, so that A's window can span 0 (case C1).
startstate "both ends after core reset, or up at M - 2"
var first : Seq;
begin
  undefine ab;
  undefine ba;
  empty(ab);
  empty(ba);
  if START_UP then
    first := M - 2;
  else
    first := 0;
  end;

  a_aligned := START_UP;
  a_restart := !START_UP;
  a_base := first;
  a_next := first;
  a_send := first;
  a_in_frame := false;
  undefine a_current;
  undefine a_current_id;
  undefine a_window;
  if START_UP then
    a_state := UP;
    for v : Vc do a_credit[v] := S; end;
  else
    a_state := DOWN;
    for v : Vc do a_credit[v] := 0; end;
  end;
  a_source := 0;
  a_abort_due := false;
  a_iack_count := 0;
  undefine a_iack_stale;
  a_replay_mark := false;
  a_init_run := false;
  a_rx_valid := false;
  undefine a_rx_ack;
  undefine a_rx_credit;
  clear_align(a_align);
  a_hold := false;
  a_quiet := false;

  b_aligned := START_UP;
  if START_UP then
    b_state := UP;
  else
    b_state := DOWN;
  end;
  b_restart := !START_UP;
  b_expected := first;
  b_nack_pend := false;
  b_nack_due := false;
  b_iack_count := 0;
  undefine b_iack_stale;
  b_tx_in_frame := false;
  b_in_frame := false;
  undefine b_class;
  undefine b_stored;
  undefine b_seq;
  undefine b_id;
  undefine b_vc;
  for v : Vc do
    b_queue[v].count := 0;
    undefine b_queue[v].ids;
  end;
  clear_align(b_align);
  b_hold := false;
  b_quiet := false;

  g_next := 0;
  g_slack := false;
  g_low := 0;
  g_high := 0;
  g_skew_ok := false;
  g_tail_lost := false;
  g_faults := 0;
  g_events := 0;
  g_resets := 0;
  g_holds := 0;
end;

-- ==================================================================
-- End A rules
-- ==================================================================

rule "A sends ABORT"
  a_state = UP & a_abort_due & ab.count < C
==>
var w : Word;
begin
  w := simple(ABORT);
  w.bad := false;
  push(ab, w);
  a_abort_due := false;
end;

-- With the C4 rules an INIT_ACK that no replay cut a frame for waits for
-- the trailer, because the receiver ends its frame on it.
rule "A sends INIT_ACK"
  a_iack_count > 0 & ab.count < C & !(FIX_RUNS & a_in_frame) & !a_hold
==>
var w : Word;
begin
  w := simple(INIT_ACK);
  w.seq := a_base;
  w.restart := a_restart;
  w.stale := a_iack_stale[0];
  w.held := a_hold;
  push(ab, w);
  if a_iack_count = 2 then
    a_iack_stale[0] := a_iack_stale[1];
  end;
  undefine a_iack_stale[a_iack_count - 1];
  a_iack_count := a_iack_count - 1;
end;

-- With the C4 rules a side that is down sends ALIGN alone.
rule "A sends ALIGN and INIT"
  a_state != UP & ab.count < C - 1 & !a_hold
==>
var w : Word;
begin
  send_align(ab, a_align, false);
  if !FIX_RUNS | a_state = INITIALIZING then
    w := simple(INIT);
    w.seq := a_base;
    w.restart := a_restart;
    w.stale := false;
    w.stale_reply := false;
    push(ab, w);
  end;
end;

-- Sent only while it can matter, to keep the state space small.
rule "A sends ALIGN between frames"
  ANSWER = 0 & a_state = UP & !a_in_frame & !a_abort_due & !b_aligned & ab.count < C
==>
var w : Word;
begin
  w := simple(ALIGN);
  push(ab, w);
end;

-- Frames may go ahead of a called answer, which covers every order.
rule "A answers with ALIGN"
  ANSWER >= 2 & a_state = UP & a_align.owed & (ANSWER = 3 | !a_align.guard)
  & !a_in_frame & !a_abort_due & ab.count < C
==>
begin
  send_align(ab, a_align, true);
  a_align.owed := false;
end;

-- Time passes. Along a chain of 32-cycle ALIGN words the guard does not
-- matter, so it is left to run out later.
rule "A guard runs out"
  ANSWER >= 2 & a_align.guard & (a_state = UP | !a_align.chain)
==>
begin
  a_align.guard := false;
end;

rule "A sends a header"
  a_state = UP & !a_in_frame & !a_abort_due & a_iack_count = 0 & ab.count < C
  & (a_send != a_next
     | (distance(a_base, a_next) < W & a_source < NF
        & a_credit[vc_of(a_source)] > outstanding(vc_of(a_source))))
==>
var w : Word;
begin
  w := simple(HDR);
  w.seq := a_send;
  if a_send = a_next then
    a_window[a_next % W] := a_source;
  end;
  w.id := a_window[a_send % W];
  w.vc := vc_of(w.id);
  w.bad := false;
  w.replay := a_replay_mark;
  push(ab, w);
  a_replay_mark := false;
  a_in_frame := true;
  a_current := a_send;
  a_current_id := w.id;
  a_send := (a_send + 1) % M;
end;

rule "A sends a trailer"
  a_state = UP & a_in_frame & !a_abort_due & (a_iack_count = 0 | FIX_RUNS) & ab.count < C
==>
var w : Word;
begin
  w := simple(TRL);
  w.seq := a_current;
  w.id := a_current_id;
  w.bad := false;
  push(ab, w);
  if a_current = a_next then
    a_next := (a_next + 1) % M;
    a_source := a_source + 1;
  end;
  a_in_frame := false;
  undefine a_current;
  undefine a_current_id;
end;

-- The time-out is longer than a full window of frames, so the
-- sender is always between frames when it fires.
rule "A replay time-out"
  a_state = UP & a_base != a_next & !a_in_frame & !a_abort_due
==>
begin
  a_replay(a_base);
end;

-- ==================================================================
-- End A receives
-- ==================================================================

ruleset apply_reverse : boolean do
rule "A receives a word"
  ba.count > 0
  & (apply_reverse | ba.words[0].kind = RTRL)
==>
var w : Word; accepted : boolean;
begin
  w := ba.words[0];
  remove(ba, 0);
  -- a word read ends the silence
  if !b_hold then
    b_quiet := false;
  end;
  if !a_aligned then
    if w.kind = ALIGN & !a_hold then
      a_aligned := true;
      a_state := INITIALIZING;
    end;
  else
    -- any word with an ack but INIT and INIT_ACK ends a run of INITs
    if w.kind != INIT & w.kind != INIT_ACK & w.kind != ALIGN then
      a_init_run := false;
    end;
    switch w.kind
    case ACK:
      if a_state = UP then
        a_apply_ack(w.ack, w.credit, accepted);
      end;
    case NACK:
      if a_state = UP then
        a_apply_ack(w.ack, w.credit, accepted);
        if accepted & distance(w.ack, a_send) >= 1 & distance(w.ack, a_send) <= W + 1 then
          a_replay(w.ack);
        end;
      end;
    case INIT:
      if a_iack_count < 2 then
        a_iack_stale[a_iack_count] := w.stale_reply;
        a_iack_count := a_iack_count + 1;
      end;
      if !((FIX_RESTART >= 1 & w.stale) | (FIX_RESTART >= 2 & a_restart)) then
        if !FIX_RUNS | a_restart then
          a_fields(w);
        elsif a_state = UP then
          -- only the first INIT of a run, or one from a restarted end, replays
          if w.restart | !a_init_run then
            a_fields(w);
          elsif !(FIX_WORDS & w.restart) then
            a_apply_ack(w.ack, w.credit, accepted);
          end;
        end;
      end;
      a_init_run := FIX_RUNS & a_state = UP & !w.restart;
    case INIT_ACK:
      if !(FIX_RESTART >= 1 & w.stale) then
        if FIX_RUNS & a_state = UP & !a_restart then
          -- an INIT_ACK while up is an ack word
          if !(FIX_WORDS & w.restart) then
            a_apply_ack(w.ack, w.credit, accepted);
          end;
        else
          if a_state = INITIALIZING then
            if w.held then
              error "far end brought up by a held end";
            end;
            a_state := UP;
            a_align.chain := false;
          end;
          a_fields(w);
        end;
      end;
    case RHDR:
      if a_state = UP then
        a_rx_valid := true;
        a_rx_ack := w.ack;
        a_rx_credit := w.credit;
      end;
    case ALIGN:
      read_align(a_align, a_state, w);
    case RTRL:
      if a_state = UP & a_rx_valid & apply_reverse then
        a_apply_ack(a_rx_ack, a_rx_credit, accepted);
      end;
      a_rx_valid := false;
      undefine a_rx_ack;
      undefine a_rx_credit;
    else
    end;
  end;
end;
end;

-- ==================================================================
-- End B rules
-- ==================================================================

rule "B sends NACK"
  b_state = UP & b_nack_due & ba.count < C
==>
var w : Word;
begin
  w := control_b(NACK);
  push(ba, w);
  b_nack_due := false;
end;

rule "B sends INIT_ACK"
  b_iack_count > 0 & ba.count < C & !b_hold
==>
var w : Word;
begin
  w := control_b(INIT_ACK);
  w.restart := b_restart;
  w.stale := b_iack_stale[0];
  w.held := b_hold;
  push(ba, w);
  if b_iack_count = 2 then
    b_iack_stale[0] := b_iack_stale[1];
  end;
  undefine b_iack_stale[b_iack_count - 1];
  b_iack_count := b_iack_count - 1;
end;

rule "B sends ALIGN and INIT"
  b_state != UP & ba.count < C - 1 & !b_hold
==>
var w : Word;
begin
  send_align(ba, b_align, false);
  if !FIX_RUNS | b_state = INITIALIZING then
    w := control_b(INIT);
    w.restart := b_restart;
    w.stale := false;
    w.stale_reply := false;
    push(ba, w);
  end;
end;

rule "B sends ALIGN between frames"
  ANSWER = 0 & b_state = UP & !b_tx_in_frame & !a_aligned & ba.count < C
==>
var w : Word;
begin
  w := simple(ALIGN);
  push(ba, w);
end;

rule "B answers with ALIGN"
  ANSWER >= 2 & b_state = UP & b_align.owed & (ANSWER = 3 | !b_align.guard)
  & !b_tx_in_frame & ba.count < C
==>
begin
  send_align(ba, b_align, true);
  b_align.owed := false;
end;

rule "B guard runs out"
  ANSWER >= 2 & b_align.guard & (b_state = UP | !b_align.chain)
==>
begin
  b_align.guard := false;
end;

-- ACK, CREDIT and IDLE carry the same fields and act alike.
rule "B sends ACK"
  b_state = UP & !b_tx_in_frame & !b_nack_due & ba.count < C
  & (ba.count = 0 | ba.words[ba.count - 1].kind != ACK)
==>
var w : Word;
begin
  w := control_b(ACK);
  push(ba, w);
end;

rule "B starts a reverse frame"
  REVERSE & b_state = UP & !b_tx_in_frame & !b_nack_due & b_iack_count = 0 & ba.count < C
==>
var w : Word;
begin
  w := control_b(RHDR);
  push(ba, w);
  b_tx_in_frame := true;
end;

rule "B ends a reverse frame"
  b_state = UP & b_tx_in_frame & !b_nack_due & b_iack_count = 0 & ba.count < C
==>
var w : Word;
begin
  w := simple(RTRL);
  push(ba, w);
  b_tx_in_frame := false;
end;

ruleset v : Vc do
rule "B delivers a frame"
  b_queue[v].count > 0
==>
begin
  for i : 0..S-2 do
    if i + 1 < b_queue[v].count then
      b_queue[v].ids[i] := b_queue[v].ids[i + 1];
    end;
  end;
  b_queue[v].count := b_queue[v].count - 1;
  undefine b_queue[v].ids[b_queue[v].count];
end;
end;

-- ==================================================================
-- End B receives
-- ==================================================================

ruleset garbage_in_sequence : boolean do
rule "B receives a word"
  ab.count > 0
  & (!garbage_in_sequence
     | (b_aligned & b_state = UP & !b_in_frame
        & (ab.words[0].kind = TRL | (ab.words[0].kind = HDR & ab.words[0].bad))))
==>
var w : Word;
begin
  w := ab.words[0];
  remove(ab, 0);
  -- a word read ends the silence
  if !a_hold then
    a_quiet := false;
  end;
  if !b_aligned then
    if w.kind = ALIGN & !b_hold then
      b_aligned := true;
      b_state := INITIALIZING;
    end;
  else
    switch w.kind
    case INIT:
      if b_iack_count < 2 then
        b_iack_stale[b_iack_count] := w.stale_reply;
        b_iack_count := b_iack_count + 1;
      end;
      if FIX_ABORT & b_state = UP then
        b_end_frame();
      end;
      if b_restart & FIX_RESTART < 2 & !(FIX_RESTART >= 1 & w.stale) then
        if !w.restart then
          b_expected := w.seq;
        end;
        b_restart := false;
      end;
    case INIT_ACK:
      if FIX_RUNS & b_state = UP then
        b_end_frame();
      end;
      if !(FIX_RESTART >= 1 & w.stale) then
        if b_state = INITIALIZING then
          if w.held then
            error "far end brought up by a held end";
          end;
          b_state := UP;
          b_align.chain := false;
          b_end_frame();
          b_nack_pend := false;
        end;
        if b_restart then
          if !w.restart then
            b_expected := w.seq;
          end;
          b_restart := false;
        end;
      end;
    case ABORT:
      if b_state = UP then
        b_end_frame();
        if !w.bad then
          g_skew_ok := false;
        end;
      end;
    case ALIGN:
      read_align(b_align, b_state, w);
    case HDR, TRL:
      if b_state = UP then
        if b_in_frame then
          b_trailer(w);
        else
          b_header(w, garbage_in_sequence);
        end;
      end;
    else
    end;
  end;
end;
end;

-- ==================================================================
-- Faults
-- ==================================================================

ruleset i : Index do
rule "word A to B corrupted"
  g_faults < MAX_FAULTS & i < ab.count
==>
begin
  g_faults := g_faults + 1;
  -- A damaged word is still read, so it ends a silence as well.
  if !a_hold then
    a_quiet := false;
  end;
  if ab.words[i].kind = HDR | ab.words[i].kind = TRL then
    ab.words[i].bad := true;
  else
    if ab.words[i].kind = ABORT then
      g_skew_ok := true;
      for j : Index do
        if j < i & ab.words[j].kind = ABORT then
          ab.words[j].bad := true;
        end;
      end;
    end;
    remove(ab, i);
  end;
end;

rule "frame word A to B dropped"
  g_faults < MAX_FAULTS & i < ab.count
  & (ab.words[i].kind = HDR | ab.words[i].kind = TRL)
==>
begin
  g_faults := g_faults + 1;
  g_skew_ok := true;
  -- an ABORT ahead of the lost word does not restore the word count
  for j : Index do
    if j < i & ab.words[j].kind = ABORT then
      ab.words[j].bad := true;
    end;
  end;
  remove(ab, i);
end;

rule "word B to A corrupted"
  g_faults < MAX_FAULTS & i < ba.count
==>
begin
  g_faults := g_faults + 1;
  if !b_hold then
    b_quiet := false;
  end;
  remove(ba, i);
end;
end;

-- ==================================================================
-- Link events
-- ==================================================================

rule "A loses alignment"
  LOSSES & g_events < MAX_EVENTS & a_aligned
==>
begin
  g_events := g_events + 1;
  a_aligned := false;
  a_state := DOWN;
  a_going_down();
end;

rule "B loses alignment"
  LOSSES & g_events < MAX_EVENTS & b_aligned
==>
begin
  g_events := g_events + 1;
  b_aligned := false;
  b_state := DOWN;
  b_going_down();
end;

rule "A core reset"
  RESET_A & g_events < MAX_EVENTS & g_resets < MAX_RESETS
==>
begin
  g_events := g_events + 1;
  g_resets := g_resets + 1;
  a_hold := false;
  a_aligned := false;
  a_state := DOWN;
  a_going_down();
  a_restart := true;
  clear_align(a_align);
  a_base := 0;
  a_next := 0;
  a_send := 0;
  undefine a_window;
  for v : Vc do a_credit[v] := 0; end;
  a_iack_count := 0;
  undefine a_iack_stale;
  mark_stale(ba, ab);
  for j : 0..1 do
    if j < b_iack_count then
      b_iack_stale[j] := true;
    end;
  end;
  -- frames held by A are lost, later frames must not be
  g_slack := true;
  g_low := g_next;
  g_high := NF - 1;
  g_tail_lost := a_source = NF;
end;

rule "B core reset"
  RESET_B & g_events < MAX_EVENTS & g_resets < MAX_RESETS
==>
var low : IdCount;
begin
  g_events := g_events + 1;
  g_resets := g_resets + 1;
  b_hold := false;
  b_aligned := false;
  b_state := DOWN;
  b_going_down();
  b_restart := true;
  clear_align(b_align);
  b_expected := 0;
  b_nack_pend := false;
  b_iack_count := 0;
  undefine b_iack_stale;
  mark_stale(ab, ba);
  for j : 0..1 do
    if j < a_iack_count then
      a_iack_stale[j] := true;
    end;
  end;
  for v : Vc do
    b_queue[v].count := 0;
    undefine b_queue[v].ids;
  end;
  -- frames not yet acknowledged at A may come again
  if a_base = a_next then
    low := a_source;
  else
    low := a_window[a_base % W];
  end;
  g_slack := true;
  g_low := low;
  g_high := g_next;
end;

-- ==================================================================
-- Link hold (release 2.1)
-- ==================================================================

-- A pending INIT_ACK is taken by the transmitter and dropped while the
-- hold stands, so it survives only a hold of a few cycles, never one
-- that the far end finds silent.
ruleset drop : boolean do
rule "A hold set"
  !a_hold & g_holds < MAX_HOLDS
  & (HOLD_RESET = 0 | restarting(HOLD_RESET = 2))
==>
begin
  g_holds := g_holds + 1;
  a_hold := true;
  a_quiet := true;
  if a_aligned then
    a_aligned := false;
    a_state := DOWN;
    a_going_down();
  end;
  -- The first ALIGN after the release pairs with the one before the
  -- hold only while that one's guard still runs.
  a_align.chain := false;
  if drop | SILENCE = 2 then
    a_iack_count := 0;
    undefine a_iack_stale;
  end;
end;

rule "B hold set"
  !b_hold & g_holds < MAX_HOLDS
  & (HOLD_RESET = 0 | restarting(HOLD_RESET = 2))
==>
begin
  g_holds := g_holds + 1;
  b_hold := true;
  b_quiet := true;
  if b_aligned then
    b_aligned := false;
    b_state := DOWN;
    b_going_down();
  end;
  b_align.chain := false;
  if drop | SILENCE = 2 then
    b_iack_count := 0;
    undefine b_iack_stale;
  end;
end;
end;

rule "A hold released"
  a_hold & (SILENCE < 2 | !b_aligned)
==>
begin
  a_hold := false;
end;

rule "B hold released"
  b_hold & (SILENCE < 2 | !a_aligned)
==>
begin
  b_hold := false;
end;

-- The far end of a silent end drops alignment after ALIGN_WATCH once
-- it has read every word written before the hold, or stays up if the
-- hold ends first.
rule "B finds A silent"
  SILENCE > 0 & a_quiet & b_aligned & ab.count = 0
==>
begin
  b_aligned := false;
  b_state := DOWN;
  b_going_down();
end;

rule "A finds B silent"
  SILENCE > 0 & b_quiet & a_aligned & ba.count = 0
==>
begin
  a_aligned := false;
  a_state := DOWN;
  a_going_down();
end;

-- ==================================================================
-- Properties
-- ==================================================================

invariant "window within its size"
  distance(a_base, a_next) <= W
  & (a_in_frame
     | distance(a_base, a_send) <= distance(a_base, a_next));

invariant "receiver inside the sender's window"
  (a_state = UP & !a_restart & b_state = UP & !b_restart)
  -> distance(a_base, b_expected) <= distance(a_base, a_next);

invariant "region never over-filled"
  forall v : Vc do held(v) <= S end;

-- Each run with holds shows that they meet what it is meant to reach.
cover "hold meets a replay"
  !MEET_REPLAY
  | (a_hold & a_base != a_next)
  | (b_hold & a_in_frame & a_current != a_next);

cover "hold meets a NACK"
  !MEET_NACK
  | (a_hold & exists j : Index do j < ba.count & ba.words[j].kind = NACK end)
  | (b_hold & b_nack_pend);

cover "hold meets an initialization"
  !MEET_INIT
  | (a_hold & b_state = INITIALIZING)
  | (b_hold & a_state = INITIALIZING);

cover "hold meets a restart flag"
  !MEET_RESTART
  | ((a_hold | b_hold) & (a_restart | b_restart));

cover "hold meets stale handshake words"
  !MEET_STALE
  | (g_holds > 0 & (stale_on(ab) | stale_on(ba)));

liveness "every frame delivered and the link up"
  (g_next = NF | g_tail_lost) & a_source = NF & a_base = a_next
  & a_state = UP & b_state = UP;
