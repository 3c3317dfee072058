-- ------------------------------------------------------------------
-- replay_pipeline.m  Cycle model of the NACK to replay loop
-- ------------------------------------------------------------------

-- ==================================================================
-- Sizes and rule options
-- ==================================================================

const
  DEPTH        : 16;      -- tx_fifo entries
  RESERVE      : 3;       -- frame words stop below this many free entries
  SYNC_LAG     : 2;       -- core cycles before a drain is seen
  MAX_GAP      : 2;       -- most core cycles between two drains
  SKIP_GAPS    : 1;       -- drains that may come one cycle later (SKIP pair)
  BOUND        : 8;       -- cycle by which the first replayed word is written
  WORDS        : 4;       -- replayed words followed
  HEADER_FIRST : false;   -- first replayed word goes ahead of control words
  CONTROL_WAIT : false;   -- control words also keep the reserve free

-- ==================================================================
-- Types and state
-- ==================================================================

type
  Occupancy : 0..DEPTH;
  WordIndex : 0..WORDS;
  Phase     : enum { STREAMING, REPLAYING, FINISHED };
  Stage     : record
    valid : boolean;
    index : WordIndex;
  end;

var
  occupancy    : Occupancy;
  unseen       : array [0..SYNC_LAG-1] of boolean;
  gap          : 0..MAX_GAP;
  skips        : 0..SKIP_GAPS;
  phase        : Phase;
  cycle        : 0..BOUND+1;
  abort_due    : boolean;
  control_due  : boolean;
  address      : Stage;
  macro        : Stage;
  output       : Stage;
  next_read    : WordIndex;
  next_write   : WordIndex;
  written      : boolean;

-- ==================================================================
-- Functions
-- ==================================================================

function seen_free() : 0..DEPTH;
var hidden : 0..SYNC_LAG;
begin
  hidden := 0;
  for i : 0..SYNC_LAG-1 do
    if unseen[i] then
      hidden := hidden + 1;
    end;
  end;
  if occupancy + hidden > DEPTH then
    return 0;
  end;
  return DEPTH - occupancy - hidden;
end;

procedure write_entry();
begin
  if occupancy = DEPTH then
    error "tx_fifo written while full";
  end;
  occupancy := occupancy + 1;
end;

procedure empty_stage(var stage : Stage);
begin
  stage.valid := false;
  undefine stage.index;
end;

-- ==================================================================
-- Start state
-- ==================================================================

-- The FIFO may start at any level that frame words alone can reach.
ruleset level : 0..DEPTH-RESERVE+1 do
startstate "streaming"
begin
  occupancy := level;
  for i : 0..SYNC_LAG-1 do
    unseen[i] := false;
  end;
  gap := 0;
  skips := 0;
  phase := STREAMING;
  cycle := 0;
  abort_due := false;
  control_due := false;
  empty_stage(address);
  empty_stage(macro);
  empty_stage(output);
  next_read := 0;
  next_write := 0;
  written := false;
end;
end;

-- ==================================================================
-- One core cycle
-- ==================================================================

-- nack:    the NACK word is read from the elastic buffer this cycle
-- control: link_rx asks for a control word this cycle
-- drain:   the transmit side takes an entry this cycle
-- late:    a SKIP pair delays the next drain by one cycle
ruleset nack : boolean; control : boolean; drain : boolean; late : boolean do
rule "core cycle"
  phase != FINISHED
  & (!nack | phase = STREAMING)
  & (!drain | occupancy > 0)
  & (drain | occupancy = 0 | gap + 1 < MAX_GAP | (late & skips < SKIP_GAPS))
  & (!late | (!drain & gap + 1 = MAX_GAP))
==>
var free : 0..DEPTH; wrote : boolean;
begin
  free := seen_free();
  wrote := false;

  -- write port, one entry a cycle
  if abort_due & free >= 1 then
    write_entry();
    abort_due := false;
    wrote := true;
  end;

  if !wrote & HEADER_FIRST & output.valid & output.index = 0 & free >= 1 then
    write_entry();
    written := true;
    next_write := 1;
    empty_stage(output);
    wrote := true;
  end;

  if !wrote & control_due & (free >= RESERVE | (!CONTROL_WAIT & free >= 1)) then
    write_entry();
    control_due := false;
    wrote := true;
  end;

  -- words of the frame in progress until it is cut in cycle 4
  if !wrote & (phase = STREAMING | (phase = REPLAYING & cycle <= 3)) & free >= RESERVE then
    write_entry();
    wrote := true;
  end;

  -- the first replayed word uses the reserve, the rest do not
  if !wrote & output.valid then
    if (output.index = 0 & free >= 1) | free >= RESERVE then
      if output.index != next_write then
        error "replayed word written out of order";
      end;
      write_entry();
      if output.index = 0 then
        written := true;
      end;
      next_write := output.index + 1;
      empty_stage(output);
      wrote := true;
    end;
  end;

  -- replay read pipeline, address, macro, output register
  if !output.valid then
    output := macro;
    empty_stage(macro);
  end;
  if !macro.valid then
    macro := address;
    empty_stage(address);
  end;
  if phase = REPLAYING & !address.valid & next_read >= 1 & next_read < WORDS then
    address.valid := true;
    address.index := next_read;
    next_read := next_read + 1;
  end;

  -- NACK path, cycle 1 is the elastic buffer read
  if nack then
    phase := REPLAYING;
    cycle := 1;
  elsif phase = REPLAYING then
    if cycle = 3 then
      -- cycle 4 cuts the frame and registers the replay address
      abort_due := true;
      address.valid := true;
      address.index := 0;
      next_read := 1;
    end;
    if cycle <= BOUND then
      cycle := cycle + 1;
    end;
  end;
  if phase = REPLAYING & cycle = BOUND & !written then
    error "first replayed word later than the bound";
  end;
  if next_write = WORDS then
    phase := FINISHED;
  end;

  -- transmit side and pointer synchronizer
  for i : 0..SYNC_LAG-2 do
    unseen[i] := unseen[i + 1];
  end;
  unseen[SYNC_LAG-1] := drain;
  if drain then
    occupancy := occupancy - 1;
    gap := 0;
  elsif gap < MAX_GAP then
    gap := gap + 1;
  end;
  if late then
    skips := skips + 1;
  end;

  if control then
    control_due := true;
  end;
end;
end;

-- ==================================================================
-- Properties
-- ==================================================================

invariant "address registered in cycle 4"
  phase != REPLAYING | cycle < 4 | written | next_read >= 1;
