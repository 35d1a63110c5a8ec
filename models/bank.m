-- =============================================================================
-- bank.m    Accumulator bank pipeline, cycle by cycle
-- =============================================================================
--
-- The select stage and stages 3 and 4 of one accumulator bank, two word
-- sources, the playout sequencer and the clear sweep after a core reset.
-- Every rule is one core cycle. The grant loads a word or a clear into the
-- select stage (the registered grant and the source's issue register), and
-- it enters stage 3 on the next cycle. Reduced against the design:
--
--   banks           1 bank of 2 rows holding every epoch, row = epoch mod 2
--                   (design: 8 banks of 128 rows, bank {epoch[0], pair})
--   epochs          mod 4, window of 2 epochs (design: mod 65536, 256)
--   sources         2 (design: 9)
--   data            one lane, saturating to -1..1; source 0 sends words of
--                   +1 and source 1 words of -1 (design: four 16-bit lanes)
--   sequencer       a tick on any cycle (design: one per 9.2 cycles) and a
--                   clear on any cycle (design: one in four), with up to 2
--                   playout clears owed; the latency changes by one epoch at
--                   a time, with 1 catch-up clear or 1 held tick owed at most
--   not modelled    late and early counters, node outputs and delay lines
--
-- Epochs are kept as offsets from the window pointer P, and rows as offsets
-- from the row of P, so that states which differ only in P fold together.
-- P advances as a playout clear enters stage 3, as the design's window
-- pointer does, and every epoch and row is renamed then. The shadow sums and
-- the expected values carried by playout operations are for the checks
-- only. Fields that no later cycle reads are undefined, so that states which
-- differ only in them fold together: the forward register unless the next
-- operation reads its row, the read data of sweeps and catch-up clears, and
-- the first sign of an epoch whose words have mixed signs.
--
-- With POINTER_LEAD at 1, P advances as the clear enters the select stage,
-- which is the window pointer of the design without its second register,
-- and the model fails. A word for epoch P + 3 (P + 257 in the design), which
-- shares the row of P + 1, is in stage 3 while the clear of P + 1 is in the
-- select stage. It is judged against the advanced pointer and accepted, and
-- its write in stage 4 is forwarded to the clear in stage 3. The clear reads
-- the word with epoch P + 1 and writes zero over it, so a played epoch comes
-- out with a sum that differs from its words (make model-bank-early builds
-- that variant and expects it to fail).

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  ROWS         : 2;
  EPOCHS       : 4;
  WINDOW       : 2;
  SOURCES      : 2;
  LOW          : -1;
  HIGH         : 1;
  POINTER_LEAD : 0;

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

  select : op_t;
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
  if !shadow[epoch].mixed then
    if shadow[epoch].sign = -value then
      shadow[epoch].mixed := true;
      undefine shadow[epoch].sign;
    elsif shadow[epoch].sign = 0 then
      shadow[epoch].sign := value;
    endif;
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

-- Sweeps and catch-up clears write zero. What they read goes only to the
-- delay lines, which are not modelled, so it is not kept.
function Reads(op : op_t) : boolean;
begin
  if op.kind = WORD then
    return true;
  endif;
  if op.kind = PLAYOUT then
    return op.play;
  endif;
  return false;
end;

-- Stage 4 takes the SRAM read data, or the forward register when the
-- operation in stage 4 on the cycle before wrote the same row.
function Base() : value_t;
begin
  if forward_valid then
    return forward_value;
  endif;
  return stage4.data;
end;

procedure Stage4(var result : value_t);
var base : value_t;
begin
  if Reads(stage4) then
    base := Base();
  endif;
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

-- Stage 3 reads the SRAM before the write of stage 4 in the same cycle
procedure Stage3();
begin
  if Reads(stage3) then
    stage3.data := sram[stage3.row];
  endif;
end;

-- The window check is made as the word is stored in stage 3, once P has
-- moved for that cycle. Nothing moves P again before the word's stage 3
-- cycle, so the outcome is the same and a dropped word leaves no state.
procedure Judge();
begin
  if stage3.kind = WORD then
    if InWindow(stage3.offset) then
      Accept(stage3.offset, stage3.value);
      undefine stage3.offset;
    else
      Empty(stage3);
    endif;
  endif;
end;

-- The forward register is kept only for a next operation that reads the
-- row it wrote, as the design decides the forward select a cycle ahead.
-- That operation's own read data is then stale and is dropped.
procedure KeepForward();
begin
  if forward_valid then
    if Reads(stage4) & forward_row = stage4.row then
      undefine stage4.data;
    else
      forward_valid := false;
      undefine forward_row;
      undefine forward_value;
    endif;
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
  if select.kind = WORD then
    select.offset := (select.offset + EPOCHS - 1) % EPOCHS;
  endif;
  if stage3.kind = WORD then
    stage3.offset := (stage3.offset + EPOCHS - 1) % EPOCHS;
  endif;
  FlipRow(select);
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
-- Select stage input: sweep, then playout, then round-robin among sources
-- -----------------------------------------------------------------------------

-- The window opens once the last row is in the select stage, with P on
-- row 0.
procedure LoadSweep();
begin
  select.kind := SWEEP;
  select.row := sweep_row;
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

-- The clear takes the sum of epoch P + 1 as it stands when P moves past it
procedure MovePointer(var playout : op_t);
begin
  if playout.play then
    playout.expect := shadow[1].sum;
    playout.other := Unsaturated(shadow[1].exact);
    playout.mixed := shadow[1].mixed;
  endif;
  Advance();
end;

-- Playout takes epoch P + 1 and clears its row. A catch-up clear plays
-- nothing.
procedure LoadClear();
begin
  select.kind := PLAYOUT;
  select.row := 1;
  select.play := catch_up = 0;
  if catch_up > 0 then
    catch_up := catch_up - 1;
  else
    owed := owed - 1;
  endif;
  if POINTER_LEAD = 1 then
    MovePointer(select);
  endif;
end;

procedure LoadWord(s : source_t);
begin
  select.kind := WORD;
  select.offset := head[s].offset;
  select.value := (s = 0) ? 1 : -1;
  select.row := head[s].offset % ROWS;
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
  Empty(select);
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

-- P moves as a clear enters stage 3
procedure Enter();
begin
  stage3 := select;
  Empty(select);
  if stage3.kind = PLAYOUT & POINTER_LEAD = 0 then
    MovePointer(stage3);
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
    KeepForward();
    Enter();
    Load();
    Judge();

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
  Empty(select);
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
