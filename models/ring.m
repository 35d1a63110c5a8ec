-- =============================================================================
-- ring.m    Ring crossing to one domain, session and access handshake
-- =============================================================================
--
-- The ring node's link to one domain in ring_clk (ring_node.sv) and the ring
-- agent in the domain's clock (ring_agent.sv), each with its
-- crossing_session.sv, the two-flop synchronisers between them and the
-- request/acknowledge handshake of one register access. Reduced against the
-- design:
--
--   clocks          every rule is one edge of one domain; while the domain
--                   clock runs it has at least FAST_EDGES edges between two
--                   ring edges (7 at 1.28 ns, 11 at 0.8889 ns)
--   synchronisers   a level is caught on the next edge of the sampling
--                   domain and used one edge later; a level that changed on
--                   its own domain's last edge is caught as 0 or 1, each bit
--                   on its own
--   domain reset    at any domain edge, and held until RESET_EDGES ring
--                   edges have passed inside it; the minimum lengths of the
--                   interface specification (section 2.2) contain four ring
--                   edges; the domain clock runs through it
--   ring reset      at any ring edge, one or more ring edges long
--   pauses          with PAUSES the domain clock may stop and run again
--                   without a reset
--   activity        the activity flag and idle counter become counts of ring
--                   edges: running may fall after SILENT_EDGES ring edges
--                   without activity, must fall after TIMEOUT_EDGES, and
--                   rises once the domain has run for ACTIVE_EDGES
--   frames          RECEIVE and SEND are one IDLE state of at least
--                   FRAME_GAP ring edges, one for each (far more in the
--                   design, where a frame passes every node before the next
--                   is sent); the frame register holds the access from
--                   EXECUTE until the first SEND edge
--   registers       reg_error is tied low, and the read result stands for
--                   the access that loaded it
--   events          up to EVENTS domain resets, ring resets and pauses, from
--                   power-up or from both sessions up
--
-- With resets that span no more than one ring edge, the shortest that the
-- specification allowed before review item I4, the design fails this model.
-- A second domain reset starts just after the ring has sampled the domain's
-- FLUSH low at the end of the first handshake, and ends while the ring's ACK
-- to the first reset is still high. The domain takes that ACK for an answer
-- to its new FLUSH, completes its handshake and raises OPEN until the ring's
-- ACK to the new FLUSH arrives. The ring sees that OPEN and is up for a single
-- edge, so an access requested on that edge is performed by the domain and
-- completes with done and error.
--
-- RESET_EDGES is 4, the minimum lengths of section 2.2, with PAUSES true.
-- At 3 the same trace needs a pause of the domain clock just after the reset
-- (make model-ring-short builds that variant and expects it to fail); at 3
-- without pauses, and at 4 with or without them, the model passes.
--
-- FRAME_GAP is 2 to keep the run within minutes. A frame may still start at
-- any later edge, so every trace of the design's longer gap is also a trace
-- here, and the short gap only adds frames that the design sends further
-- apart.
--
-- The variables under "checks" exist for the checks only.

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  EVENTS        : 3;
  PAUSES        : true;
  FAST_EDGES    : 7;
  RESET_EDGES   : 4;
  ACTIVE_EDGES  : 2;
  SILENT_EDGES  : 2;
  TIMEOUT_EDGES : 16;
  FRAME_GAP     : 2;
  ROUNDS        : 16;
  ACCESS_ROUNDS : 12;

type
  round_t  : 0..ROUNDS;
  age_t    : 0..ACCESS_ROUNDS;
  fast_t   : 0..FAST_EDGES;
  span_t   : 0..RESET_EDGES;
  active_t : 0..ACTIVE_EDGES;
  silent_t : 0..TIMEOUT_EDGES;
  gap_t    : 0..FRAME_GAP;
  node_t   : enum { IDLE, EXECUTE, REQUEST, RELEASE };

  sync_t : record
    first  : boolean;
    second : boolean;
  end;

  side_t : record
    flush      : boolean;
    ack        : boolean;
    open       : boolean;
    peer_flush : sync_t;
    peer_ack   : sync_t;
    peer_open  : sync_t;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  -- ring domain
  ring             : side_t;
  ring_in_reset    : boolean;
  running          : boolean;
  request          : boolean;
  acknowledge_seen : sync_t;
  node             : node_t;
  gap              : gap_t;

  -- domain
  agent          : side_t;
  agent_in_reset : boolean;
  hold           : sync_t;
  request_seen   : sync_t;
  acknowledge    : boolean;

  -- clocks
  stopped      : boolean;
  fast_edges   : fast_t;
  reset_span   : span_t;
  since_outage : active_t;
  silent       : silent_t;

  -- levels changed on the last edge of their domain, not yet sampled
  ring_changed  : array [0..4] of boolean;
  agent_changed : array [0..3] of boolean;

  -- checks
  requested      : boolean;
  performed      : boolean;
  excused        : boolean;
  failed         : boolean;
  result_current : boolean;
  result_changed : boolean;
  frame_changed  : boolean;
  expect_success : boolean;
  events_left    : 0..EVENTS;
  quiet          : round_t;
  age            : age_t;

-- -----------------------------------------------------------------------------
-- Session
-- -----------------------------------------------------------------------------

function OwnUp(s : side_t) : boolean;
begin
  return !s.flush & !s.ack & !s.peer_flush.second & !s.peer_ack.second;
end;

function Up(s : side_t) : boolean;
begin
  return OwnUp(s) & s.peer_open.second;
end;

-- A level that changed on its domain's last edge can be caught either way.
procedure Sample(var bit : sync_t; source : boolean; changed : boolean;
                 flip : boolean);
begin
  bit.second := bit.first;
  if changed & flip then
    bit.first := !source;
  else
    bit.first := source;
  endif;
end;

procedure ClearBit(var bit : sync_t);
begin
  bit.first := false;
  bit.second := false;
end;

procedure ResetSide(var s : side_t);
begin
  s.flush := true;
  s.ack := false;
  s.open := false;
  ClearBit(s.peer_flush);
  ClearBit(s.peer_ack);
  ClearBit(s.peer_open);
end;

-- count_is_zero is tied high on the ring crossings
procedure Handshake(var s : side_t; peer : side_t;
                    flip_flush : boolean; flip_ack : boolean;
                    flip_open : boolean; changed_flush : boolean;
                    changed_ack : boolean; changed_open : boolean);
var own_up : boolean;
begin
  own_up := OwnUp(s);
  if s.peer_ack.second then
    s.flush := false;
  endif;
  s.ack := s.peer_flush.second;
  s.open := own_up;
  Sample(s.peer_flush, peer.flush, changed_flush, flip_flush);
  Sample(s.peer_ack, peer.ack, changed_ack, flip_ack);
  Sample(s.peer_open, peer.open, changed_open, flip_open);
end;

-- -----------------------------------------------------------------------------
-- Domain activity
-- -----------------------------------------------------------------------------

function Outage() : boolean;
begin
  return stopped | agent_in_reset;
end;

-- The activity flag toggles once the domain has run out of reset for
-- ACTIVE_EDGES ring edges.
function Active() : boolean;
begin
  return !Outage() & since_outage = ACTIVE_EDGES;
end;

procedure OutageEnds();
begin
  if !Outage() then
    since_outage := 0;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Progress
-- -----------------------------------------------------------------------------

function Busy() : boolean;
begin
  return node != IDLE;
end;

-- Once the events are over and both clocks run out of reset, the sessions
-- must be up within ROUNDS ring edges, and an access must end within
-- ACCESS_ROUNDS ring edges.
procedure Quiet();
begin
  if events_left = 0 then
    quiet := 0;
    age := 0;
  else
    undefine quiet;
    undefine age;
  endif;
end;

procedure Tick();
begin
  if events_left > 0 then
    return;
  endif;
  if Outage() | ring_in_reset then
    Quiet();
  else
    if quiet < ROUNDS then
      quiet := quiet + 1;
    endif;
    if Busy() & age < ACCESS_ROUNDS then
      age := age + 1;
    endif;
  endif;
end;

rule "events end"
  events_left > 0
==>
begin
  events_left := 0;
  Quiet();
end;

-- -----------------------------------------------------------------------------
-- Access checks
-- -----------------------------------------------------------------------------

procedure NewFrame();
begin
  node := EXECUTE;
  frame_changed := true;
  requested := false;
  performed := false;
  excused := false;
  undefine failed;
  result_current := false;
  expect_success := events_left = 0 & quiet = ROUNDS;
  if events_left = 0 then
    age := 0;
  endif;
end;

-- The frame stays in place until the first SEND edge, so the ended access
-- is still checked until then.
procedure EndFrame(error_set : boolean);
begin
  node := IDLE;
  gap := 0;
  failed := error_set;
  undefine expect_success;
  if events_left = 0 then
    age := 0;
  endif;
end;

procedure FrameLeaves();
begin
  undefine requested;
  undefine performed;
  undefine excused;
  undefine failed;
end;

-- A failed access may have taken effect only before a reset of the domain,
-- which clears the register again, or before a timeout.
procedure Finish(error_set : boolean);
begin
  if error_set then
    if performed & !excused then
      error "access takes effect but completes with an error";
    endif;
    if expect_success then
      error "access fails while both sessions stay up";
    endif;
  else
    if !performed then
      error "access completes without taking effect";
    endif;
  endif;
  EndFrame(error_set);
end;

procedure Capture();
begin
  if !performed then
    error "ring takes an acknowledge for an access that was not performed";
  endif;
  if !result_current | result_changed then
    error "ring takes a result that is not this access's or is changing";
  endif;
end;

procedure Perform();
begin
  if !Busy() & gap > 0 then
    error "access takes a frame that is being sent or received";
  endif;
  if !requested then
    error "access performed without a request";
  endif;
  if frame_changed then
    error "access takes a frame that is still changing";
  endif;
  if performed then
    error "access performed twice";
  endif;
  if !Busy() & failed & !excused then
    error "access takes effect after it completed with an error";
  endif;
  performed := true;
  result_current := true;
  result_changed := true;
end;

-- -----------------------------------------------------------------------------
-- Ring edge
-- -----------------------------------------------------------------------------

function RingEdgeAllowed(reset : boolean; start : boolean; drop : boolean;
                         rise : boolean; flip_flush : boolean;
                         flip_ack : boolean; flip_open : boolean;
                         flip_acknowledge : boolean) : boolean;
var held : boolean;
begin
  if !stopped & fast_edges < FAST_EDGES then
    return false;
  endif;
  if reset & !ring_in_reset & events_left = 0 then
    return false;
  endif;
  if reset & (start | drop | rise) then
    return false;
  endif;
  if start & (node != IDLE | gap < FRAME_GAP) then
    return false;
  endif;

  -- clock activity timeout
  if drop & (!running | silent < SILENT_EDGES) then
    return false;
  endif;
  if !reset & running & silent = TIMEOUT_EDGES & !drop then
    return false;
  endif;
  if rise & (running | !Active()) then
    return false;
  endif;
  if !reset & !running & Active() & events_left = 0 & !rise then
    return false;
  endif;

  held := reset | !running;
  if (flip_flush | flip_ack | flip_open) & held then
    return false;
  endif;
  if flip_flush & !agent_changed[0] then return false; endif;
  if flip_ack & !agent_changed[1] then return false; endif;
  if flip_open & !agent_changed[2] then return false; endif;
  if flip_acknowledge & (!agent_changed[3] | held | !OwnUp(ring)) then
    return false;
  endif;
  return true;
end;

ruleset reset : boolean; start : boolean; drop : boolean; rise : boolean;
        flip_flush : boolean; flip_ack : boolean; flip_open : boolean;
        flip_acknowledge : boolean do

  rule "ring edge"
    RingEdgeAllowed(reset, start, drop, rise, flip_flush, flip_ack, flip_open,
                    flip_acknowledge)
  ==>
  var held       : boolean;
      own_up     : boolean;
      ready      : boolean;
      target_ack : boolean;
      old_flush  : boolean;
      old_ack    : boolean;
      old_open   : boolean;
      old_req    : boolean;
      old_run    : boolean;
  begin
    old_flush := ring.flush;
    old_ack := ring.ack;
    old_open := ring.open;
    old_req := request;
    old_run := running;
    frame_changed := false;

    -- frame shifting out or in
    if node = IDLE then
      if gap = 0 then
        FrameLeaves();
      endif;
      if gap < FRAME_GAP then
        gap := gap + 1;
      endif;
    endif;

    if reset then
      -- ring reset, which drops a held frame
      if !ring_in_reset then
        events_left := events_left - 1;
        ring_in_reset := true;
      endif;
      ResetSide(ring);
      ClearBit(acknowledge_seen);
      request := false;
      running := false;
      silent := 0;
      if Busy() then
        excused := true;
        EndFrame(true);
      endif;
      Quiet();
    else
      ring_in_reset := false;
      held := !running;
      own_up := OwnUp(ring);
      ready := Up(ring) & running;
      target_ack := acknowledge_seen.second;

      -- session, also reset while the domain is not running
      if held then
        ResetSide(ring);
      else
        Handshake(ring, agent, flip_flush, flip_ack, flip_open,
                  agent_changed[0], agent_changed[1], agent_changed[2]);
      endif;

      -- acknowledge copy
      if held | !own_up then
        ClearBit(acknowledge_seen);
      else
        Sample(acknowledge_seen, acknowledge, agent_changed[3],
               flip_acknowledge);
      endif;

      -- request
      if node = EXECUTE & ready then
        request := true;
        requested := true;
      elsif !ready | target_ack then
        request := false;
      endif;

      -- node sequence
      switch node
      case IDLE:
        if start then
          NewFrame();
        endif;
      case EXECUTE:
        if !ready then
          Finish(true);
        else
          node := REQUEST;
        endif;
      case REQUEST:
        if !ready then
          Finish(true);
        elsif target_ack then
          Capture();
          node := RELEASE;
        endif;
      case RELEASE:
        if !ready | !target_ack then
          Finish(!ready);
        endif;
      endswitch;

      -- clock activity
      if drop then
        running := false;
        if !isundefined(excused) then
          excused := true;
        endif;
        Quiet();
      elsif rise then
        running := true;
      endif;
      if Active() then
        silent := 0;
      elsif silent < TIMEOUT_EDGES then
        silent := silent + 1;
      endif;
    endif;

    -- a stopped clock clears the domain's hold synchroniser at once
    if old_run & !running then
      ClearBit(hold);
    endif;

    if !Outage() & since_outage < ACTIVE_EDGES then
      since_outage := since_outage + 1;
    endif;
    if agent_in_reset & reset_span < RESET_EDGES then
      reset_span := reset_span + 1;
    endif;
    fast_edges := 0;
    Tick();

    ring_changed[0] := ring.flush != old_flush;
    ring_changed[1] := ring.ack != old_ack;
    ring_changed[2] := ring.open != old_open;
    ring_changed[3] := request != old_req;
    ring_changed[4] := running != old_run;
    for i : 0..3 do
      agent_changed[i] := false;
    endfor;
    result_changed := false;
  end;

end;

-- -----------------------------------------------------------------------------
-- Domain clock
-- -----------------------------------------------------------------------------

-- The clock runs through a reset, as the resets' minimum lengths require.
rule "domain clock stops"
  PAUSES & !stopped & !agent_in_reset & events_left > 0
==>
begin
  events_left := events_left - 1;
  stopped := true;
  Quiet();
end;

rule "domain clock runs again"
  stopped
==>
begin
  stopped := false;
  OutageEnds();
  Quiet();
end;

-- -----------------------------------------------------------------------------
-- Domain edge
-- -----------------------------------------------------------------------------

function AgentEdgeAllowed(reset : boolean; flip_flush : boolean;
                          flip_ack : boolean; flip_open : boolean;
                          flip_request : boolean;
                          flip_running : boolean) : boolean;
begin
  if stopped then
    return false;
  endif;
  if reset & !agent_in_reset & events_left = 0 then
    return false;
  endif;
  if !reset & agent_in_reset & reset_span < RESET_EDGES then
    return false;
  endif;
  if reset & (flip_flush | flip_ack | flip_open | flip_request) then
    return false;
  endif;
  if flip_flush & !ring_changed[0] then return false; endif;
  if flip_ack & !ring_changed[1] then return false; endif;
  if flip_open & !ring_changed[2] then return false; endif;
  if flip_request & (!ring_changed[3] | !OwnUp(agent) | !hold.second) then
    return false;
  endif;
  if flip_running & (!ring_changed[4] | !running) then
    return false;
  endif;
  return true;
end;

ruleset reset : boolean; flip_flush : boolean; flip_ack : boolean;
        flip_open : boolean; flip_request : boolean; flip_running : boolean do

  rule "domain edge"
    AgentEdgeAllowed(reset, flip_flush, flip_ack, flip_open, flip_request,
                     flip_running)
  ==>
  var own_up    : boolean;
      up        : boolean;
      enable    : boolean;
      strobe    : boolean;
      old_flush : boolean;
      old_ack   : boolean;
      old_open  : boolean;
      old_ackn  : boolean;
  begin
    old_flush := agent.flush;
    old_ack := agent.ack;
    old_open := agent.open;
    old_ackn := acknowledge;
    result_changed := false;

    own_up := OwnUp(agent);
    up := Up(agent);
    enable := hold.second;
    strobe := request_seen.second & !acknowledge & up & enable;

    if reset then
      -- domain reset, which wins over a strobe in the register block
      if !agent_in_reset then
        events_left := events_left - 1;
        agent_in_reset := true;
        reset_span := 0;
      endif;
      if strobe then
        result_current := false;
        result_changed := true;
      endif;
      if !isundefined(performed) then
        if performed then
          excused := true;
        endif;
      endif;
      ResetSide(agent);
      ClearBit(request_seen);
      acknowledge := false;
      Quiet();
    else
      if agent_in_reset then
        agent_in_reset := false;
        OutageEnds();
      endif;

      Handshake(agent, ring, flip_flush, flip_ack, flip_open,
                ring_changed[0], ring_changed[1], ring_changed[2]);

      if !own_up | !enable then
        ClearBit(request_seen);
      else
        Sample(request_seen, request, ring_changed[3], flip_request);
      endif;

      if !up | !enable then
        acknowledge := false;
      elsif strobe then
        acknowledge := true;
      elsif !request_seen.second then
        acknowledge := false;
      endif;

      if strobe then
        Perform();
      endif;
    endif;

    -- hold synchroniser, cleared at once while running is low
    if running then
      Sample(hold, true, ring_changed[4], flip_running);
    else
      ClearBit(hold);
    endif;

    if fast_edges < FAST_EDGES then
      fast_edges := fast_edges + 1;
    endif;

    agent_changed[0] := agent.flush != old_flush;
    agent_changed[1] := agent.ack != old_ack;
    agent_changed[2] := agent.open != old_open;
    agent_changed[3] := acknowledge != old_ackn;
    for i : 0..4 do
      ring_changed[i] := false;
    endfor;
    frame_changed := false;
  end;

end;

-- -----------------------------------------------------------------------------
-- Start states
-- -----------------------------------------------------------------------------

procedure Start();
begin
  events_left := EVENTS;
  request := false;
  ClearBit(acknowledge_seen);
  node := IDLE;
  gap := FRAME_GAP;
  ClearBit(request_seen);
  acknowledge := false;
  stopped := false;
  fast_edges := FAST_EDGES;
  reset_span := RESET_EDGES;
  for i : 0..4 do
    ring_changed[i] := false;
  endfor;
  for i : 0..3 do
    agent_changed[i] := false;
  endfor;
  FrameLeaves();
  undefine expect_success;
  result_current := false;
  result_changed := false;
  frame_changed := false;
  Quiet();
end;

startstate "power-up"
begin
  ResetSide(ring);
  ResetSide(agent);
  ring_in_reset := true;
  agent_in_reset := true;
  running := false;
  ClearBit(hold);
  since_outage := 0;
  silent := 0;
  Start();
end;

startstate "both sides up"
begin
  ring.flush := false;
  ring.ack := false;
  ring.open := true;
  agent.flush := false;
  agent.ack := false;
  agent.open := true;
  ring.peer_flush.first := false;
  ring.peer_flush.second := false;
  ring.peer_ack.first := false;
  ring.peer_ack.second := false;
  ring.peer_open.first := true;
  ring.peer_open.second := true;
  agent.peer_flush := ring.peer_flush;
  agent.peer_ack := ring.peer_ack;
  agent.peer_open := ring.peer_open;
  ring_in_reset := false;
  agent_in_reset := false;
  running := true;
  hold.first := true;
  hold.second := true;
  since_outage := ACTIVE_EDGES;
  silent := 0;
  Start();
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "ring up only while the domain's handshake is complete or it flushes"
  Up(ring) -> (OwnUp(agent) | agent.flush);

invariant "domain up only while the ring's handshake is complete or it flushes"
  Up(agent) -> (OwnUp(ring) | ring.flush);

invariant "both sessions up and the domain ready after a quiet period"
  events_left = 0 -> (quiet = ROUNDS -> (Up(ring) & Up(agent) & running
                                         & hold.second));

invariant "every access ends within its rounds"
  events_left = 0 -> (Busy() -> age < ACCESS_ROUNDS);
