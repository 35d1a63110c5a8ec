-- =============================================================================
-- link.m    Receive link, crossing FIFO and session handshake
-- =============================================================================
--
-- One peer's packets cross a faulty channel into the receive domain, are
-- committed into the crossing FIFO and are read by the core domain, while
-- either domain can be reset at any edge. The session is the handshake of
-- crossing_session.sv (FLUSH, ACK and OPEN on each side). Reduced against the
-- design:
--
--   packet          header, 2 data words, CRC beat (design: 8 data words)
--   FIFO            2 packets of 2 words (design: RX_FIFO_DEPTH 16 or 24)
--   packet counts   2-bit Gray, as in the design
--   timestamp       mod 8, repeat when (L - t) mod 8 is 0 to 3, which covers
--                   the last packet and the one before (design: mod 65536,
--                   0 to 255)
--   traffic         2 packets, from power-up or from a running session
--                   whose counts start at any value, so that they wrap
--   CRC             a good or bad flag on the CRC beat; an odd timestamp is
--                   folded into a bad CRC
--   not modelled    sequence number, gap and error counters, which steer
--                   nothing in the data path
--   clocks          every rule is one edge of one domain; a synchroniser
--                   shows a change after 1 or 2 edges of its own domain, each
--                   bit on its own, and is cleared in one edge
--   busy            tied low, as on the receive to core crossing
--   clock ratio     a Gray count steps again only after two edges of the
--                   reading domain (design: one step per 10 beats or 8 reads)
--   reset           up to 2 resets of either domain after the start, at any
--                   edge, each lasting until the other domain has had
--                   RESET_SPAN edges; the power-up resets of both domains
--                   overlap
--
-- RESET_SPAN is 2 because the session fails at 1. A reset that the other
-- domain samples only once can show the reset side an ACK that falls and
-- rises again, while the other side completes its handshake for one edge
-- between the old FLUSH and the new one, and the reset side takes that for a
-- completed handshake. The minimum reset lengths of the design cover two
-- edges of the other clock on both FIFO crossings.
--
-- The state, serial number and copy flag of each FIFO entry stand for the
-- pointers and data of the design, and the variables under "checks" exist
-- for the checks only.

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  PACKETS     : 2;
  WORDS       : 2;
  DEPTH       : 2;
  ENTRIES     : 4;
  STAMPS      : 8;
  REPEAT_SPAN : 3;
  ROUNDS      : 16;
  RESETS      : 2;
  RESET_SPAN  : 2;

type
  serial_t  : 0..PACKETS;
  packet_t  : 0..PACKETS-1;
  stamp_t   : 0..STAMPS-1;
  count_t   : 0..3;
  slot_t    : 0..ENTRIES-1;
  word_t    : 0..WORDS-1;
  beat_t    : 0..WORDS+1;
  key_t     : 0..4*PACKETS-1;
  round_t   : 0..ROUNDS;

  entry_state_t : enum { EMPTY, WRITTEN, LIVE, STALE };
  action_t      : enum { GAP, SEND, CUT };

  sync_t : record
    caught : boolean;
    value  : boolean;
  end;

  gray_sync_t : array [0..1] of sync_t;

  side_t : record
    flush      : boolean;
    ack        : boolean;
    open       : boolean;
    count      : count_t;
    peer_flush : sync_t;
    peer_ack   : sync_t;
    peer_open  : sync_t;
    peer_count : gray_sync_t;
  end;

  entry_t : record
    state  : entry_state_t;
    serial : packet_t;
    copy   : boolean;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  -- peer transmitter and channel
  channel_serial : serial_t;
  channel_copy   : boolean;
  channel_beat   : beat_t;
  channel_bad    : boolean;
  channel_repeat : boolean;

  -- receive domain
  rx            : side_t;
  rx_taking     : boolean;
  rx_beat       : beat_t;
  rx_serial     : packet_t;
  rx_copy       : boolean;
  rx_last_valid : boolean;
  rx_last       : stamp_t;

  fifo : array [slot_t] of entry_t;

  -- core domain
  core      : side_t;
  core_word : word_t;

  -- checks
  read_key          : key_t;
  accepted_original : packet_t;
  quiet             : round_t;
  resets_left       : 0..RESETS;
  rx_in_reset       : boolean;
  core_in_reset     : boolean;
  rx_reset_span     : 0..RESET_SPAN;
  core_reset_span   : 0..RESET_SPAN;
  rx_ticked         : boolean;
  core_ticked       : boolean;
  rx_count_seen     : 0..2;
  core_count_seen   : 0..2;
  too_fast          : boolean;

-- -----------------------------------------------------------------------------
-- Gray counts and synchronisers
-- -----------------------------------------------------------------------------

function GrayBit(n : count_t; b : 0..1) : boolean;
begin
  if b = 1 then
    return n >= 2;
  else
    return n = 1 | n = 2;
  endif;
end;

function FromGray(bits : gray_sync_t) : count_t;
begin
  if bits[1].value then
    if bits[0].value then return 2; else return 3; endif;
  else
    if bits[0].value then return 1; else return 0; endif;
  endif;
end;

function Ahead(a : count_t; b : count_t) : count_t;
begin
  return (a + 4 - b) % 4;
end;

function Stamp(serial : packet_t) : stamp_t;
begin
  return (2 * serial) % STAMPS;
end;

function Slot(count : count_t; word : word_t) : slot_t;
begin
  return (count % DEPTH) * WORDS + word;
end;

-- OwnUp releases the copy of the peer count, and Up also needs the peer's
-- OPEN, so that nothing is transferred before the peer samples the count.
function OwnUp(s : side_t) : boolean;
begin
  return !s.flush & !s.ack & !s.peer_flush.value & !s.peer_ack.value;
end;

function Up(s : side_t) : boolean;
begin
  return OwnUp(s) & s.peer_open.value;
end;

-- Each synchroniser bit catches its source on every edge and shows the
-- caught value on the next edge, or earlier through the rule "synchroniser
-- resolves early", so that a change is seen 1 or 2 edges late.
procedure Sample(var bit : sync_t; source : boolean);
begin
  bit.value := bit.caught;
  bit.caught := source;
end;

procedure ClearBit(var bit : sync_t);
begin
  bit.caught := false;
  bit.value := false;
end;

-- The copy of the peer count is held clear on every edge that starts with
-- the side's own handshake not complete (hold_peer_copy_clear).
procedure SampleAll(var s : side_t; peer : side_t; was_own_up : boolean);
begin
  Sample(s.peer_flush, peer.flush);
  Sample(s.peer_ack, peer.ack);
  Sample(s.peer_open, peer.open);
  if was_own_up then
    Sample(s.peer_count[1], GrayBit(peer.count, 1));
    Sample(s.peer_count[0], GrayBit(peer.count, 0));
  else
    ClearBit(s.peer_count[1]);
    ClearBit(s.peer_count[0]);
  endif;
end;

-- A count may jump by more than one Gray bit, but never while the peer's
-- copy of it is released.
procedure Publish(var s : side_t; peer_sampling : boolean; n : count_t);
var changed : 0..2;
begin
  changed := 0;
  for b : 0..1 do
    if GrayBit(s.count, b) != GrayBit(n, b) then
      changed := changed + 1;
    endif;
  endfor;
  if changed > 1 & peer_sampling then
    error "published count changes two Gray bits while the peer uses it";
  endif;
  s.count := n;
end;

-- -----------------------------------------------------------------------------
-- FIFO entries
-- -----------------------------------------------------------------------------

procedure Free(i : slot_t);
begin
  fifo[i].state := EMPTY;
  undefine fifo[i].serial;
  undefine fifo[i].copy;
end;

procedure Rewind();
begin
  for i : slot_t do
    if fifo[i].state = WRITTEN then
      Free(i);
    endif;
  endfor;
end;

-- A committed word may be lost, but only to a session restart.
procedure Restart();
begin
  for i : slot_t do
    if fifo[i].state = LIVE then
      fifo[i].state := STALE;
    endif;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Session machine
-- -----------------------------------------------------------------------------

-- Each edge uses the synchronised peer flags as they stand before it. The
-- count is zeroed while ACK is set, or while FLUSH is set and the peer's ACK
-- reads 1, and FLUSH falls only on an edge that starts with the count zero.
-- OPEN is the own handshake state registered.
procedure Handshake(var s : side_t; peer_sampling : boolean);
var zero : boolean;
begin
  zero := s.ack | (s.flush & s.peer_ack.value);
  s.open := OwnUp(s);
  if s.peer_ack.value & s.count = 0 then
    s.flush := false;
  endif;
  s.ack := s.peer_flush.value;
  if zero then
    Publish(s, peer_sampling, 0);
  endif;
end;

-- Reset sets FLUSH, clears ACK and OPEN and clears every synchroniser of the
-- side.
-- The count has no reset and is zeroed only by the handshake.
procedure ResetSide(var s : side_t; peer_sampling : boolean);
begin
  if s.ack | (s.flush & s.peer_ack.value) then
    Publish(s, peer_sampling, 0);
  endif;
  s.flush := true;
  s.ack := false;
  s.open := false;
  ClearBit(s.peer_flush);
  ClearBit(s.peer_ack);
  ClearBit(s.peer_open);
  ClearBit(s.peer_count[1]);
  ClearBit(s.peer_count[0]);
end;

-- Committed words are given up once either side leaves up.
procedure Dropped(rx_was_up : boolean; core_was_up : boolean);
begin
  if (rx_was_up & !Up(rx)) | (core_was_up & !Up(core)) then
    Restart();
  endif;
end;

-- -----------------------------------------------------------------------------
-- Progress and clock-ratio checks
-- -----------------------------------------------------------------------------

-- Resets are limited to RESETS episodes, and the environment can end them
-- earlier. From then on a round ends once both domains have had an edge,
-- and after ROUNDS rounds both sessions must be UP.
procedure Tick(receive : boolean);
begin
  if resets_left > 0 then
    return;
  endif;
  if quiet < ROUNDS then
    if receive then
      rx_ticked := true;
    else
      core_ticked := true;
    endif;
    if rx_ticked & core_ticked then
      quiet := quiet + 1;
      rx_ticked := false;
      core_ticked := false;
    endif;
    if quiet = ROUNDS then
      undefine rx_ticked;
      undefine core_ticked;
    endif;
  endif;
end;

procedure Quiet();
begin
  if resets_left = 0 then
    quiet := 0;
    rx_ticked := false;
    core_ticked := false;
  else
    undefine quiet;
    undefine rx_ticked;
    undefine core_ticked;
  endif;
end;

rule "resets end"
  resets_left > 0
==>
begin
  resets_left := 0;
  Quiet();
end;

-- A reset lasts until the other domain has had RESET_SPAN edges.
procedure Span(receive : boolean);
begin
  if receive then
    if core_in_reset & core_reset_span < RESET_SPAN then
      core_reset_span := core_reset_span + 1;
    endif;
  else
    if rx_in_reset & rx_reset_span < RESET_SPAN then
      rx_reset_span := rx_reset_span + 1;
    endif;
  endif;
end;

procedure Seen(receive : boolean);
begin
  if receive then
    if core_count_seen < 2 then
      core_count_seen := core_count_seen + 1;
    endif;
  else
    if rx_count_seen < 2 then
      rx_count_seen := rx_count_seen + 1;
    endif;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Channel
-- -----------------------------------------------------------------------------

procedure NextInstance();
begin
  if channel_repeat & !channel_copy then
    channel_copy := true;
  else
    channel_serial := channel_serial + 1;
    channel_copy := false;
  endif;
  channel_beat := 0;
  undefine channel_bad;
  undefine channel_repeat;
end;

function HeaderSent(action : action_t) : boolean;
begin
  if action = SEND then
    return channel_serial < PACKETS & channel_beat = 0;
  elsif action = CUT then
    return channel_beat > 0
         & (channel_serial + 1 < PACKETS | (channel_repeat & !channel_copy));
  else
    return false;
  endif;
end;

function ChannelAllows(action : action_t; bad : boolean; repeat : boolean) : boolean;
begin
  if action = SEND & channel_serial = PACKETS then
    return false;
  elsif action = CUT & channel_beat = 0 then
    return false;
  elsif !HeaderSent(action) then
    return !bad & !repeat;
  elsif action = SEND then
    return !(repeat & channel_copy);
  else
    return !(repeat & channel_repeat & !channel_copy);
  endif;
end;

rule "channel loses a packet"
  channel_serial < PACKETS & channel_beat = 0
==>
begin
  channel_serial := channel_serial + 1;
  channel_copy := false;
end;

-- -----------------------------------------------------------------------------
-- Receive domain
-- -----------------------------------------------------------------------------

procedure Commit(bad : boolean);
begin
  if bad then
    error "packet with a bad CRC committed";
  endif;
  for w : word_t do
    if fifo[Slot(rx.count, w)].state != WRITTEN then
      error "commit of a word that was never written";
    endif;
    fifo[Slot(rx.count, w)].state := LIVE;
  endfor;
  if rx_copy then
    if !isundefined(accepted_original) then
      if accepted_original = rx_serial then
        error "repeated packet accepted";
      endif;
    endif;
  else
    accepted_original := rx_serial;
  endif;
  if rx_count_seen < 2 then
    too_fast := true;
  endif;
  rx_count_seen := 0;
  Publish(rx, OwnUp(core), (rx.count + 1) % 4);
  rx_last := Stamp(rx_serial);
  rx_last_valid := true;
end;

procedure StopTaking();
begin
  rx_taking := false;
  undefine rx_beat;
  undefine rx_serial;
  undefine rx_copy;
end;

procedure Header(old : boolean; serial : packet_t; copy : boolean);
begin
  if rx_taking then
    Rewind();
    StopTaking();
  endif;
  if old & Ahead(rx.count, FromGray(rx.peer_count)) < DEPTH then
    rx_taking := true;
    rx_beat := 1;
    rx_serial := serial;
    rx_copy := copy;
  endif;
end;

procedure Data(word : word_t; serial : packet_t; copy : boolean);
var slot : slot_t;
begin
  if rx_taking then
    if rx_beat != word + 1 | rx_serial != serial | rx_copy != copy then
      error "data beat out of place";
    endif;
    slot := Slot(rx.count, word);
    if fifo[slot].state = LIVE then
      error "receive overwrites a word the core has not read";
    endif;
    fifo[slot].state := WRITTEN;
    fifo[slot].serial := rx_serial;
    fifo[slot].copy := rx_copy;
    rx_beat := rx_beat + 1;
  endif;
end;

procedure Check(bad : boolean);
var repeat : boolean;
begin
  if rx_taking then
    if rx_beat != WORDS + 1 then
      error "CRC beat out of place";
    endif;
    repeat := false;
    if rx_last_valid then
      repeat := (rx_last + STAMPS - Stamp(rx_serial)) % STAMPS <= REPEAT_SPAN;
    endif;
    if bad | repeat then
      Rewind();
    else
      Commit(bad);
    endif;
    StopTaking();
  endif;
end;

-- The repeat rule holds within one receive session. L is lost when the
-- session restarts, so a copy arriving after a restart is accepted again.
procedure Drop();
begin
  if rx_taking then
    Rewind();
    StopTaking();
  endif;
  rx_last_valid := false;
  undefine rx_last;
  undefine accepted_original;
end;

-- The beat that the channel puts on this receive edge, if any. The header
-- of a cut packet's successor arrives on the edge of the cut.
procedure Arrive(action : action_t; bad : boolean; repeat : boolean;
                 old : boolean; live : boolean);
var serial : packet_t;
    copy   : boolean;
begin
  if action = CUT then
    NextInstance();
  endif;
  if action != GAP & channel_serial < PACKETS then
    serial := channel_serial;
    copy := channel_copy;
    if channel_beat = 0 then
      channel_bad := bad;
      channel_repeat := repeat;
      channel_beat := 1;
      if live then
        Header(old, serial, copy);
      endif;
    elsif channel_beat <= WORDS then
      if live then
        Data(channel_beat - 1, serial, copy);
      endif;
      channel_beat := channel_beat + 1;
    else
      if live then
        Check(channel_bad);
      endif;
      NextInstance();
    endif;
  endif;
end;

ruleset action : action_t; bad : boolean; repeat : boolean do

  rule "receive edge"
    ChannelAllows(action, bad, repeat)
  & (!rx_in_reset | rx_reset_span = RESET_SPAN)
  ==>
  var old      : boolean;
      own_old  : boolean;
      core_old : boolean;
  begin
    old := Up(rx);
    own_old := OwnUp(rx);
    core_old := Up(core);
    Handshake(rx, OwnUp(core));
    if !old then
      Drop();
    endif;
    Arrive(action, bad, repeat, old, true);
    SampleAll(rx, core, own_old);
    Dropped(old, core_old);
    rx_in_reset := false;
    undefine rx_reset_span;
    Span(true);
    Seen(true);
    Tick(true);
  end;

  rule "receive edge in reset"
    ChannelAllows(action, bad, repeat)
  & (rx_in_reset | resets_left > 0)
  ==>
  var old      : boolean;
      core_old : boolean;
  begin
    old := Up(rx);
    core_old := Up(core);
    if !rx_in_reset then
      resets_left := resets_left - 1;
      rx_in_reset := true;
      rx_reset_span := 0;
    endif;
    Arrive(action, bad, repeat, false, false);
    Drop();
    ResetSide(rx, OwnUp(core));
    Dropped(old, core_old);
    Span(true);
    Seen(true);
    Quiet();
  end;

end;

-- -----------------------------------------------------------------------------
-- Core domain
-- -----------------------------------------------------------------------------

procedure Read();
var slot : slot_t;
    key  : key_t;
begin
  slot := Slot(core.count, core_word);
  if fifo[slot].state = EMPTY then
    error "core reads an entry that holds no word";
  endif;
  if fifo[slot].state = WRITTEN then
    error "core reads a word of an uncommitted packet";
  endif;
  key := fifo[slot].serial * 4 + (fifo[slot].copy ? 2 : 0) + core_word;
  if !isundefined(read_key) then
    if key <= read_key then
      error "word delivered twice or out of order";
    endif;
  endif;
  read_key := key;
  Free(slot);
  if core_word = WORDS - 1 then
    core_word := 0;
    if core_count_seen < 2 then
      too_fast := true;
    endif;
    core_count_seen := 0;
    Publish(core, OwnUp(rx), (core.count + 1) % 4);
  else
    core_word := core_word + 1;
  endif;
end;

ruleset ready : boolean do

  rule "core edge"
    !core_in_reset | core_reset_span = RESET_SPAN
  ==>
  var old     : boolean;
      own_old : boolean;
      rx_old  : boolean;
  begin
    old := Up(core);
    own_old := OwnUp(core);
    rx_old := Up(rx);
    Handshake(core, OwnUp(rx));
    if old then
      if ready & Ahead(FromGray(core.peer_count), core.count) > 0 then
        Read();
      endif;
    else
      core_word := 0;
    endif;
    SampleAll(core, rx, own_old);
    Dropped(rx_old, old);
    core_in_reset := false;
    undefine core_reset_span;
    Span(false);
    Seen(false);
    Tick(false);
  end;

  rule "core edge in reset"
    !ready & (core_in_reset | resets_left > 0)
  ==>
  var old    : boolean;
      rx_old : boolean;
  begin
    old := Up(core);
    rx_old := Up(rx);
    if !core_in_reset then
      resets_left := resets_left - 1;
      core_in_reset := true;
      core_reset_span := 0;
    endif;
    core_word := 0;
    ResetSide(core, OwnUp(rx));
    Dropped(rx_old, old);
    Span(false);
    Seen(false);
    Quiet();
  end;

end;

-- -----------------------------------------------------------------------------
-- Synchronisers
-- -----------------------------------------------------------------------------

function Pending(bit : sync_t) : boolean;
begin
  return bit.value != bit.caught;
end;

procedure Resolve(var s : side_t; b : 0..4);
begin
  switch b
  case 0: s.peer_flush.value := s.peer_flush.caught;
  case 1: s.peer_ack.value := s.peer_ack.caught;
  case 2: s.peer_count[1].value := s.peer_count[1].caught;
  case 3: s.peer_count[0].value := s.peer_count[0].caught;
  case 4: s.peer_open.value := s.peer_open.caught;
  endswitch;
end;

function Early(s : side_t; b : 0..4) : boolean;
begin
  switch b
  case 0: return Pending(s.peer_flush);
  case 1: return Pending(s.peer_ack);
  case 2: return Pending(s.peer_count[1]);
  case 3: return Pending(s.peer_count[0]);
  else    return Pending(s.peer_open);
  endswitch;
end;

ruleset b : 0..4 do

  rule "receive synchroniser resolves early"
    Early(rx, b)
  ==>
  var old      : boolean;
      core_old : boolean;
  begin
    old := Up(rx);
    core_old := Up(core);
    Resolve(rx, b);
    Dropped(old, core_old);
  end;

  rule "core synchroniser resolves early"
    Early(core, b)
  ==>
  var old    : boolean;
      rx_old : boolean;
  begin
    old := Up(core);
    rx_old := Up(rx);
    Resolve(core, b);
    Dropped(rx_old, old);
  end;

end;

-- -----------------------------------------------------------------------------
-- Start states
-- -----------------------------------------------------------------------------

procedure Settle(var s : side_t; peer : side_t; in_reset : boolean);
begin
  if in_reset then
    ClearBit(s.peer_flush);
    ClearBit(s.peer_ack);
    ClearBit(s.peer_open);
    ClearBit(s.peer_count[1]);
    ClearBit(s.peer_count[0]);
  else
    s.peer_flush.caught := peer.flush;
    s.peer_ack.caught := peer.ack;
    s.peer_open.caught := peer.open;
    s.peer_count[1].caught := GrayBit(peer.count, 1);
    s.peer_count[0].caught := GrayBit(peer.count, 0);
    s.peer_flush.value := s.peer_flush.caught;
    s.peer_ack.value := s.peer_ack.caught;
    s.peer_open.value := s.peer_open.caught;
    s.peer_count[1].value := s.peer_count[1].caught;
    s.peer_count[0].value := s.peer_count[0].caught;
  endif;
end;

procedure Start(in_reset : boolean);
begin
  channel_serial := 0;
  channel_copy := false;
  channel_beat := 0;
  undefine channel_bad;
  undefine channel_repeat;

  Settle(rx, core, in_reset);
  Settle(core, rx, in_reset);
  StopTaking();
  Drop();
  for i : slot_t do
    Free(i);
  endfor;
  core_word := 0;

  undefine read_key;
  resets_left := RESETS;
  rx_in_reset := in_reset;
  core_in_reset := in_reset;
  if in_reset then
    rx_reset_span := 0;
    core_reset_span := 0;
  else
    undefine rx_reset_span;
    undefine core_reset_span;
  endif;
  rx_count_seen := 2;
  core_count_seen := 2;
  too_fast := false;
  Quiet();
end;

-- Counts have no reset and start at any value. Both domains start in reset,
-- so every synchroniser is clear.
ruleset rx_count : count_t; core_count : count_t do

  startstate "power-up"
  begin
    rx.flush := true;
    rx.ack := false;
    rx.open := false;
    rx.count := rx_count;
    core.flush := true;
    core.ack := false;
    core.open := false;
    core.count := core_count;
    Start(true);
  end;

end;

-- Both sessions up with an empty FIFO at any count, so that traffic carries
-- the counts through their wrap.
ruleset count : count_t do

  startstate "running"
  begin
    rx.flush := false;
    rx.ack := false;
    rx.open := true;
    rx.count := count;
    core.flush := false;
    core.ack := false;
    core.open := true;
    core.count := count;
    Start(false);
  end;

end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

assume "counts step no faster than the peer samples them"
  !too_fast;

invariant "receive sees no more packets in the FIFO than it holds"
  Up(rx) -> Ahead(rx.count, FromGray(rx.peer_count)) <= DEPTH;

invariant "core sees no more packets in the FIFO than it holds"
  Up(core) -> Ahead(FromGray(core.peer_count), core.count) <= DEPTH;

invariant "receive up only while the core samples its count or flushes"
  Up(rx) -> (OwnUp(core) | core.flush);

invariant "core up only while the receive side samples its count or flushes"
  Up(core) -> (OwnUp(rx) | rx.flush);

invariant "both sessions UP after a quiet period"
  resets_left = 0 -> (quiet = ROUNDS -> (Up(rx) & Up(core)));
