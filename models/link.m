-- =============================================================================
-- link.m    Receive link, crossing FIFO and session handshake
-- =============================================================================
--
-- One peer's packets cross a faulty channel into the receive domain, are
-- committed into the crossing FIFO and are read by the core domain, while
-- either domain can be reset at any edge. Reduced against the design:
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
--                   bit on its own
--   clock ratio     a Gray count steps again only after two edges of the
--                   reading domain (design: one step per 10 beats or 8 reads)
--   reset           up to 2 resets of either domain after the start, each
--                   of one or more edges, at any edge; the power-up resets of
--                   both domains overlap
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
  ROUNDS      : 11;
  RESETS      : 2;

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

  session_t     : enum { UP, FLUSH, ACK };
  entry_state_t : enum { EMPTY, WRITTEN, LIVE, STALE };
  action_t      : enum { GAP, SEND, CUT };

  sync_t : record
    caught : boolean;
    value  : boolean;
  end;

  gray_sync_t : array [0..1] of sync_t;

  side_t : record
    session    : session_t;
    count      : count_t;
    phase      : boolean;
    echo       : boolean;
    peer_flag  : sync_t;
    peer_phase : sync_t;
    peer_echo  : sync_t;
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

function Flag(s : side_t) : boolean;
begin
  return s.session = FLUSH;
end;

-- Each synchroniser bit catches its source on every edge and shows the
-- caught value on the next edge, or earlier through the rule "synchroniser
-- resolves early", so that a change is seen 1 or 2 edges late.
procedure Sample(var bit : sync_t; source : boolean);
begin
  bit.value := bit.caught;
  bit.caught := source;
end;

procedure SampleAll(var s : side_t; peer : side_t);
begin
  Sample(s.peer_flag, Flag(peer));
  Sample(s.peer_phase, peer.phase);
  Sample(s.peer_echo, peer.echo);
  Sample(s.peer_count[1], GrayBit(peer.count, 1));
  Sample(s.peer_count[0], GrayBit(peer.count, 0));
end;

-- A count may jump by more than one Gray bit, but never while the peer uses
-- its copy.
procedure Publish(var s : side_t; peer_session : session_t; n : count_t);
var changed : 0..2;
begin
  changed := 0;
  for b : 0..1 do
    if GrayBit(s.count, b) != GrayBit(n, b) then
      changed := changed + 1;
    endif;
  endfor;
  if changed > 1 & peer_session = UP then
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

-- A flush request is the flag plus a phase that toggles once per request.
-- The peer echoes the phase once it has stopped with its count at zero, and
-- the requester waits for an echo equal to its own phase. A level
-- acknowledge is not enough, because a stale acknowledge of an earlier
-- request, or the flag of a peer that is flushing too, looks the same.
procedure Handshake(var s : side_t; peer_session : session_t);
var flush_seen : boolean;
    acked      : boolean;
begin
  flush_seen := s.peer_flag.value;
  acked := s.peer_echo.value = s.phase;
  if flush_seen & s.session != UP & s.count = 0 then
    s.echo := s.peer_phase.value;
  endif;
  switch s.session
  case UP:
    if flush_seen then
      s.session := ACK;
    endif;
  case ACK:
    Publish(s, peer_session, 0);
    if !flush_seen then
      s.session := UP;
    endif;
  case FLUSH:
    if flush_seen | acked then
      Publish(s, peer_session, 0);
    endif;
    if acked & s.count = 0 then
      s.session := flush_seen ? ACK : UP;
    endif;
  endswitch;
end;

-- Reset holds the machine in FLUSH. The count, phase, echo and synchronisers
-- are left out of the reset. A new request toggles the phase, and a request
-- that is still waiting for its echo keeps it.
procedure ResetSide(var s : side_t);
begin
  if s.session = UP then
    Restart();
  endif;
  if s.peer_flag.value & s.session != UP & s.count = 0 then
    s.echo := s.peer_phase.value;
  endif;
  if s.session != FLUSH then
    s.phase := !s.phase;
  endif;
  s.session := FLUSH;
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
  Publish(rx, core.session, (rx.count + 1) % 4);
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

procedure Header(old : session_t; serial : packet_t; copy : boolean);
begin
  if rx_taking then
    Rewind();
    StopTaking();
  endif;
  if old = UP & Ahead(rx.count, FromGray(rx.peer_count)) < DEPTH then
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
                 old : session_t; live : boolean);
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
  ==>
  var old : session_t;
  begin
    old := rx.session;
    Handshake(rx, core.session);
    if old != UP then
      Drop();
    endif;
    Arrive(action, bad, repeat, old, true);
    if old = UP & rx.session != UP then
      Restart();
    endif;
    SampleAll(rx, core);
    rx_in_reset := false;
    Seen(true);
    Tick(true);
  end;

  rule "receive edge in reset"
    ChannelAllows(action, bad, repeat)
  & (rx_in_reset | resets_left > 0)
  ==>
  begin
    if !rx_in_reset then
      resets_left := resets_left - 1;
      rx_in_reset := true;
    endif;
    Arrive(action, bad, repeat, FLUSH, false);
    Drop();
    ResetSide(rx);
    SampleAll(rx, core);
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
    Publish(core, rx.session, (core.count + 1) % 4);
  else
    core_word := core_word + 1;
  endif;
end;

ruleset ready : boolean do

  rule "core edge"
  var old : session_t;
  begin
    old := core.session;
    Handshake(core, rx.session);
    if old = UP then
      if ready & Ahead(FromGray(core.peer_count), core.count) > 0 then
        Read();
      endif;
    else
      core_word := 0;
    endif;
    if old = UP & core.session != UP then
      Restart();
    endif;
    SampleAll(core, rx);
    core_in_reset := false;
    Seen(false);
    Tick(false);
  end;

  rule "core edge in reset"
    !ready & (core_in_reset | resets_left > 0)
  ==>
  begin
    if !core_in_reset then
      resets_left := resets_left - 1;
      core_in_reset := true;
    endif;
    core_word := 0;
    ResetSide(core);
    SampleAll(core, rx);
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
  case 0: s.peer_flag.value := s.peer_flag.caught;
  case 1: s.peer_phase.value := s.peer_phase.caught;
  case 2: s.peer_echo.value := s.peer_echo.caught;
  case 3: s.peer_count[1].value := s.peer_count[1].caught;
  case 4: s.peer_count[0].value := s.peer_count[0].caught;
  endswitch;
end;

function Early(s : side_t; b : 0..4) : boolean;
begin
  switch b
  case 0: return Pending(s.peer_flag);
  case 1: return Pending(s.peer_phase);
  case 2: return Pending(s.peer_echo);
  case 3: return Pending(s.peer_count[1]);
  else    return Pending(s.peer_count[0]);
  endswitch;
end;

ruleset b : 0..4 do

  rule "receive synchroniser resolves early"
    Early(rx, b)
  ==>
  begin
    Resolve(rx, b);
  end;

  rule "core synchroniser resolves early"
    Early(core, b)
  ==>
  begin
    Resolve(core, b);
  end;

end;

-- -----------------------------------------------------------------------------
-- Start states
-- -----------------------------------------------------------------------------

procedure Settle(var s : side_t; peer : side_t);
begin
  s.peer_flag.caught := Flag(peer);
  s.peer_phase.caught := peer.phase;
  s.peer_echo.caught := peer.echo;
  s.peer_count[1].caught := GrayBit(peer.count, 1);
  s.peer_count[0].caught := GrayBit(peer.count, 0);
  s.peer_flag.value := s.peer_flag.caught;
  s.peer_phase.value := s.peer_phase.caught;
  s.peer_echo.value := s.peer_echo.caught;
  s.peer_count[1].value := s.peer_count[1].caught;
  s.peer_count[0].value := s.peer_count[0].caught;
end;

procedure Start(in_reset : boolean);
begin
  channel_serial := 0;
  channel_copy := false;
  channel_beat := 0;
  undefine channel_bad;
  undefine channel_repeat;

  Settle(rx, core);
  Settle(core, rx);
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
  rx_count_seen := 2;
  core_count_seen := 2;
  too_fast := false;
  Quiet();
end;

-- Counts, phases and echoes have no reset and start at any value. The
-- power-up resets overlap for long enough that every synchroniser holds its
-- source's value.
ruleset rx_count : count_t; rx_phase : boolean; rx_echo : boolean;
        core_count : count_t; core_phase : boolean; core_echo : boolean do

  startstate "power-up"
  begin
    rx.session := FLUSH;
    rx.count := rx_count;
    rx.phase := rx_phase;
    rx.echo := rx_echo;
    core.session := FLUSH;
    core.count := core_count;
    core.phase := core_phase;
    core.echo := core_echo;
    Start(true);
  end;

end;

-- Both sessions UP with an empty FIFO at any count, so that traffic carries
-- the counts through their wrap.
ruleset count : count_t do

  startstate "running"
  begin
    rx.session := UP;
    rx.count := count;
    rx.phase := false;
    rx.echo := false;
    core.session := UP;
    core.count := count;
    core.phase := false;
    core.echo := false;
    Start(false);
  end;

end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

assume "counts step no faster than the peer samples them"
  !too_fast;

invariant "receive sees no more packets in the FIFO than it holds"
  rx.session = UP -> Ahead(rx.count, FromGray(rx.peer_count)) <= DEPTH;

invariant "core sees no more packets in the FIFO than it holds"
  core.session = UP -> Ahead(FromGray(core.peer_count), core.count) <= DEPTH;

invariant "both sessions UP after a quiet period"
  resets_left = 0 -> (quiet = ROUNDS -> (rx.session = UP & core.session = UP));
