-- =============================================================================
-- bank.m    Accumulator bank pipeline, cycle by cycle
-- =============================================================================
--
-- Stages 3 and 4 of one accumulator bank, two word sources, the playout
-- sequencer and the clear sweep after a core reset. Every rule is one core
-- cycle. Reduced against the design:
--
--   banks           1 bank of 2 rows holding every epoch, row = epoch mod 2
--                   (design: 8 banks of 128 rows, bank {epoch[0], pair})
--   epochs          mod 4, window of 2 epochs (design: mod 65536, 256)
--   sources         2 (design: 9)
--   data            one lane, saturating to -1..1; source 0 sends words of
--                   +1 and source 1 words of -1 (design: four 16-bit lanes)
--   sequencer       a tick on any cycle (design: one per 9.2 cycles), with
--                   up to 2 playout clears owed; the latency changes by one
--                   epoch at a time, with 1 catch-up clear or 1 held tick
--                   owed at most
--   not modelled    late and early counters, node outputs and delay lines
--
-- Epochs are kept as offsets from the play pointer P, and rows as offsets
-- from the row of P, so that states which differ only in P fold together.
-- Each playout clear advances P and renames every epoch and row. The shadow
-- sums and the expected values carried by playout operations are for the
-- checks only.

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  ROWS    : 2;
  EPOCHS  : 4;
  WINDOW  : 2;
  SOURCES : 2;
  LOW     : -1;
  HIGH    : 1;

type
  row_t    : 0..ROWS-1;
  offset_t : 0..EPOCHS-1;
  source_t : 0..SOURCES-1;
  value_t  : LOW..HIGH;
  word_t   : -1..1;
  exact_t  : -2..2;
  offer_t  : 0..WINDOW+1;

  kind_t   : enum { IDLE, WORD, PLAYOUT, SWEEP };
  change_t : enum { HOLD, LOWER, RAISE };

  op_t : record
    kind   : kind_t;
    row    : row_t;
    offset : offset_t;
    value  : word_t;
    play   : boolean;
    data   : value_t;
    expect : value_t;
    other  : value_t;
    mixed  : boolean;
  end;

  head_t : record
    valid  : boolean;
    offset : offset_t;
  end;

  shadow_t : record
    sum   : value_t;
    exact : exact_t;
    mixed : boolean;
    sign  : word_t;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  head      : array [source_t] of head_t;
  next_turn : source_t;

  stage3 : op_t;
  stage4 : op_t;

  forward_valid : boolean;
  forward_row   : row_t;
  forward_value : value_t;

  sram : array [row_t] of value_t;

  -- playout sequencer
  sweeping  : boolean;
  sweep_row : row_t;
  owed      : -1..2;
  catch_up  : 0..1;

  -- checks
  shadow : array [1..WINDOW] of shadow_t;

-- -----------------------------------------------------------------------------
-- Arithmetic
-- -----------------------------------------------------------------------------

function Sat(a : value_t; b : word_t) : value_t;
begin
  if a + b > HIGH then
    return HIGH;
  elsif a + b < LOW then
    return LOW;
  else
    return a + b;
  endif;
end;

function InWindow(offset : offset_t) : boolean;
begin
  return offset >= 1 & offset <= WINDOW;
end;

-- Checker: the words in an order that saturates only at the end, which
-- pairs opposite signs first.
function Unsaturated(exact : exact_t) : value_t;
begin
  if exact > HIGH then
    return HIGH;
  elsif exact < LOW then
    return LOW;
  else
    return exact;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Checker shadow
-- -----------------------------------------------------------------------------

-- The shadow is kept for each epoch in the window, P + 1 and P + 2, and
-- not for each row, so that a word written into the row of another epoch
-- shows up when that epoch is played.
procedure ClearShadow(epoch : 1..WINDOW);
begin
  shadow[epoch].sum := 0;
  shadow[epoch].exact := 0;
  shadow[epoch].mixed := false;
  shadow[epoch].sign := 0;
end;

-- A word accepted for an epoch outside the window counts for none of the
-- epochs played. The exact sum is clamped to -2..2, which still gives the
-- right sum for words of one sign.
procedure Accept(offset : offset_t; value : word_t);
var epoch : 1..WINDOW;
begin
  if offset < 1 | offset > WINDOW then
    return;
  endif;
  epoch := offset;
  shadow[epoch].sum := Sat(shadow[epoch].sum, value);
  if shadow[epoch].exact + value >= -2 & shadow[epoch].exact + value <= 2 then
    shadow[epoch].exact := shadow[epoch].exact + value;
  endif;
  if shadow[epoch].sign = -value then
    shadow[epoch].mixed := true;
  endif;
  if shadow[epoch].sign = 0 then
    shadow[epoch].sign := value;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Pipeline stages
-- -----------------------------------------------------------------------------

procedure Empty(var op : op_t);
begin
  undefine op;
  op.kind := IDLE;
end;

-- Stage 4 takes the SRAM read data, or the forward register when the
-- operation in stage 4 on the cycle before wrote the same row.
function Base() : value_t;
begin
  if forward_valid then
    if forward_row = stage4.row then
      return forward_value;
    endif;
  endif;
  return stage4.data;
end;

procedure Stage4(var result : value_t);
var base : value_t;
begin
  base := Base();
  switch stage4.kind
  case WORD:
    result := Sat(base, stage4.value);
  case PLAYOUT:
    if stage4.play then
      if base != stage4.expect then
        error "played value differs from the sum of the words accepted for its epoch";
      endif;
      if !stage4.mixed & base != stage4.other then
        error "same-sign words give a sum that depends on their order";
      endif;
    endif;
    result := 0;
  case SWEEP:
    result := 0;
  endswitch;
end;

-- Stage 3 checks the window and reads the SRAM. The read comes before the
-- write of stage 4 in the same cycle.
procedure Stage3();
begin
  if stage3.kind = WORD then
    if InWindow(stage3.offset) then
      Accept(stage3.offset, stage3.value);
      undefine stage3.offset;
    else
      Empty(stage3);
    endif;
  endif;
  if stage3.kind != IDLE then
    stage3.data := sram[stage3.row];
  endif;
end;

-- -----------------------------------------------------------------------------
-- Play pointer
-- -----------------------------------------------------------------------------

procedure FlipRow(var op : op_t);
begin
  if op.kind != IDLE then
    op.row := 1 - op.row;
  endif;
end;

-- P advances by one: every offset drops by one and the two rows swap names.
procedure Advance();
var value : value_t;
begin
  for s : source_t do
    if head[s].valid then
      head[s].offset := (head[s].offset + EPOCHS - 1) % EPOCHS;
    endif;
  endfor;
  if stage3.kind = WORD then
    stage3.offset := (stage3.offset + EPOCHS - 1) % EPOCHS;
  endif;
  FlipRow(stage3);
  FlipRow(stage4);
  if forward_valid then
    forward_row := 1 - forward_row;
  endif;
  value := sram[0];
  sram[0] := sram[1];
  sram[1] := value;
  for epoch : 1..WINDOW-1 do
    shadow[epoch] := shadow[epoch + 1];
  endfor;
  ClearShadow(WINDOW);
end;

-- -----------------------------------------------------------------------------
-- Stage 3 input: sweep, then playout, then round-robin among sources
-- -----------------------------------------------------------------------------

-- The window opens once the last row is in stage 3, with P on row 0.
procedure LoadSweep();
begin
  stage3.kind := SWEEP;
  stage3.row := sweep_row;
  if sweep_row = ROWS - 1 then
    sweeping := false;
    undefine sweep_row;
    owed := 0;
    catch_up := 0;
    for epoch : 1..WINDOW do
      ClearShadow(epoch);
    endfor;
  else
    sweep_row := sweep_row + 1;
  endif;
end;

-- Playout takes epoch P + 1 and clears its row. A catch-up clear plays
-- nothing.
procedure LoadClear();
begin
  stage3.kind := PLAYOUT;
  stage3.row := 1;
  stage3.play := catch_up = 0;
  stage3.expect := shadow[1].sum;
  stage3.other := Unsaturated(shadow[1].exact);
  stage3.mixed := shadow[1].mixed;
  if catch_up > 0 then
    catch_up := catch_up - 1;
  else
    owed := owed - 1;
  endif;
  Advance();
end;

procedure LoadWord(s : source_t);
begin
  stage3.kind := WORD;
  stage3.offset := head[s].offset;
  stage3.value := (s = 0) ? 1 : -1;
  stage3.row := head[s].offset % ROWS;
  undefine head[s];
  head[s].valid := false;
  next_turn := (s + 1) % SOURCES;
end;

function Requests() : boolean;
begin
  return exists s : source_t do head[s].valid endexists;
end;

-- Tick clears take the slot ahead of every word. Catch-up clears take only
-- a slot that no word asks for, unless a tick clear waits behind them.
procedure Load();
var s : source_t;
begin
  Empty(stage3);
  if sweeping then
    LoadSweep();
  elsif owed > 0 | (catch_up > 0 & !Requests()) then
    LoadClear();
  elsif Requests() then
    s := next_turn;
    if !head[s].valid then
      s := (s + 1) % SOURCES;
    endif;
    LoadWord(s);
  endif;
end;

-- -----------------------------------------------------------------------------
-- Sources and sequencer inputs
-- -----------------------------------------------------------------------------

-- Offer 0 is no word. Offer k > 0 is a word for epoch P + k - 1, where
-- epoch P stands for every epoch outside the window.
procedure Offer(s : source_t; offer : offer_t);
begin
  if !head[s].valid & offer > 0 then
    head[s].valid := true;
    head[s].offset := offer - 1;
  endif;
end;

function OfferAllowed(s : source_t; offer : offer_t) : boolean;
begin
  return offer = 0 | !head[s].valid;
end;

function SequencerAllowed(tick : boolean; change : change_t) : boolean;
begin
  if sweeping then
    return !tick & change = HOLD;
  endif;
  if tick & owed = 2 then
    return false;
  endif;
  switch change
  case LOWER:
    return catch_up = 0;
  case RAISE:
    return owed > -1 & !tick;
  else
    return true;
  endswitch;
end;

procedure Sequencer(tick : boolean; change : change_t);
begin
  if !sweeping then
    if tick then
      owed := owed + 1;
    endif;
    switch change
    case LOWER:
      catch_up := catch_up + 1;
    case RAISE:
      owed := owed - 1;
    endswitch;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Core cycle
-- -----------------------------------------------------------------------------

ruleset offer0 : offer_t; offer1 : offer_t; tick : boolean; change : change_t do

  rule "core cycle"
    OfferAllowed(0, offer0) & OfferAllowed(1, offer1)
  & SequencerAllowed(tick, change)
  ==>
  var result : value_t;
  begin
    if stage4.kind != IDLE then
      Stage4(result);
    endif;

    Stage3();

    if stage4.kind != IDLE then
      sram[stage4.row] := result;
      forward_valid := true;
      forward_row := stage4.row;
      forward_value := result;
    else
      forward_valid := false;
      undefine forward_row;
      undefine forward_value;
    endif;

    stage4 := stage3;
    Load();

    Offer(0, offer0);
    Offer(1, offer1);
    Sequencer(tick, change);
  end;

end;

-- -----------------------------------------------------------------------------
-- Reset and power-up
-- -----------------------------------------------------------------------------

-- The registers restart, the sweep begins and the SRAM keeps its contents.
procedure Restart();
begin
  Empty(stage3);
  Empty(stage4);
  forward_valid := false;
  undefine forward_row;
  undefine forward_value;
  for s : source_t do
    undefine head[s];
    head[s].valid := false;
  endfor;
  next_turn := 0;
  sweeping := true;
  sweep_row := 0;
  undefine owed;
  undefine catch_up;
  undefine shadow;
end;

rule "core reset"
begin
  Restart();
end;

ruleset row0 : value_t; row1 : value_t do

  startstate "power-up with any SRAM contents"
  begin
    sram[0] := row0;
    sram[1] := row1;
    Restart();
  end;

end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

-- Deadlock: from every state the sources can be drained.
liveness "every source word is taken"
  forall s : source_t do !head[s].valid endforall;

function OrderShown() : boolean;
begin
  if stage4.kind != PLAYOUT then
    return false;
  endif;
  if !stage4.play then
    return false;
  endif;
  return stage4.mixed & stage4.expect != stage4.other;
end;

cover "mixed-sign words near full scale give a sum that depends on arrival order"
  OrderShown();
