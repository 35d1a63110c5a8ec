// ============================================================================
// saponite_model.sv : reference model and scoreboard of the Saponite-LX bench
// ============================================================================

`timescale 1ns/1ps

module saponite_model #(
  parameter logic [31:0] REVISION
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int SLOTS         = 2048;
  localparam int ENTRIES       = 12;
  localparam int MAX_WINDOWS   = 128;
  localparam int MAX_GROUPS    = 512;

  // window kinds
  localparam int WIN_CORE      = 0;
  localparam int WIN_RX        = 1;
  localparam int WIN_TX        = 2;
  localparam int WIN_RING      = 3;
  localparam int WIN_STOP      = 4;

  // contribution status
  localparam int MUST          = 0;
  localparam int MAY           = 1;
  localparam int NEVER         = 2;

  // packet kinds as sent by a peer
  localparam int PK_GOOD       = 0;
  localparam int PK_BAD_CRC    = 1;
  localparam int PK_ODD_STAMP  = 2;
  localparam int PK_ABORTED    = 3;

  // word classes against the window
  localparam int WC_ACCEPT     = 0;
  localparam int WC_LATE       = 1;
  localparam int WC_EARLY      = 2;
  localparam int WC_EDGE       = 3;

  // port counters
  localparam int C_RX_PACKETS  = 0;
  localparam int C_CRC_ERRORS  = 1;
  localparam int C_SEQ_ERRORS  = 2;
  localparam int C_SEQ_GAPS    = 3;
  localparam int C_DROPPED     = 4;
  localparam int C_TX_PACKETS  = 5;
  localparam int C_TX_DISCARDS = 6;

  // top counters
  localparam int C_LATE        = 0;
  localparam int C_EARLY       = 1;
  localparam int C_PLAYED      = 2;
  localparam int C_SKIPPED     = 3;

  // time margins in ps
  localparam longint LINK_TRANSIT  = 150_000;
  localparam longint LOCAL_TRANSIT = 40_000;
  localparam longint TX_TRANSIT    = 250_000;
  localparam longint CORE_CYCLE_PS = 889;

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int errors;
  int reported;

  function automatic void fail(string text);
    errors++;
    if (reported < 40) begin
      reported++;
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    $display("note at %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // ==========================================================================
  // Run settings
  // ==========================================================================

  bit     marker_mode;
  bit     source_order;
  bit     trace;
  longint traffic_start;

  // epochs the play pointer may advance while a word is in flight
  int     advance_link;
  int     advance_local;

  // last uncertain word found, for the failure message
  int     uncertain_source;
  longint uncertain_start;
  bit     uncertain_edge;

  // ==========================================================================
  // Uncertainty windows around resets and stopped clocks
  // ==========================================================================

  int     window_count;
  int     window_kind  [MAX_WINDOWS];
  int     window_port  [MAX_WINDOWS];
  longint window_begin [MAX_WINDOWS];
  longint window_end   [MAX_WINDOWS];
  bit     window_exact [MAX_WINDOWS];

  function automatic int open_window(int kind, int port, longint t_begin);
    int id;
    if (trace)
      note($sformatf("window %0d kind %0d port %0d opens from %0.1f ns", window_count, kind, port, real'(t_begin) / 1000.0));
    if (window_count == MAX_WINDOWS) begin
      fail("bench: too many reset windows");
      return 0;
    end
    id = window_count;
    window_count++;
    window_kind[id]  = kind;
    window_port[id]  = port;
    window_begin[id] = t_begin;
    window_end[id]   = 64'h0fff_ffff_ffff_ffff;
    window_exact[id] = 0;
    return id;
  endfunction

  function automatic void close_window(int id, longint t_end);
    if (trace)
      note($sformatf("window %0d closes at %0.1f ns", id, real'(t_end) / 1000.0));
    window_end[id] = t_end;
  endfunction

  function automatic bit overlaps(int id, longint t0, longint t1);
    return (t0 <= window_end[id]) && (t1 >= window_begin[id]);
  endfunction

  // A core reset taken with the links quiet is exact: every word sent before it
  // is lost and every packet before it was judged, so it adds no uncertainty.

  // receive-side words and counters of a port
  function automatic bit rx_uncertain(int port, longint t0, longint t1);
    for (int w = 0; w < window_count; w++) begin
      if ((window_kind[w] == WIN_CORE && !window_exact[w]) ||
          ((window_kind[w] == WIN_RX || window_kind[w] == WIN_STOP) && window_port[w] == port))
        if (overlaps(w, t0, t1))
          return 1;
    end
    return 0;
  endfunction

  // transmit-side groups and counters of a port
  function automatic bit tx_uncertain(int port, longint t0, longint t1);
    for (int w = 0; w < window_count; w++) begin
      if (window_kind[w] == WIN_CORE || (window_kind[w] == WIN_TX && window_port[w] == port))
        if (overlaps(w, t0, t1))
          return 1;
    end
    return 0;
  endfunction

  function automatic bit core_uncertain(longint t0, longint t1);
    for (int w = 0; w < window_count; w++)
      if (window_kind[w] == WIN_CORE && !window_exact[w] && overlaps(w, t0, t1))
        return 1;
    return 0;
  endfunction

  function automatic longint last_reset(int kind, int port);
    longint t = 0;
    for (int w = 0; w < window_count; w++)
      if (window_kind[w] == kind && (kind == WIN_CORE || window_port[w] == port))
        t = window_begin[w];
    return t;
  endfunction

  function automatic bit last_core_exact();
    bit exact = 0;
    for (int w = 0; w < window_count; w++)
      if (window_kind[w] == WIN_CORE)
        exact = window_exact[w];
    return exact;
  endfunction

  // ==========================================================================
  // Register state
  // ==========================================================================

  bit [7:0] latency;
  bit [7:0] node_delay [8];

  // counter preloads written through the ring
  bit          preload_set  [9][8];
  bit [31:0]   preload_value[9][8];
  longint      preload_time [9][8];

  // ==========================================================================
  // Contribution store, one slot per epoch
  // ==========================================================================

  bit [15:0] slot_epoch   [SLOTS];
  bit        slot_used    [SLOTS];
  int        entry_count  [SLOTS][4];
  bit [63:0] entry_word   [SLOTS][4][ENTRIES];
  int        entry_source [SLOTS][4][ENTRIES];
  longint    entry_start  [SLOTS][4][ENTRIES];
  longint    entry_end    [SLOTS][4][ENTRIES];
  bit        entry_edge   [SLOTS][4][ENTRIES];

  function automatic int slot_of(bit [15:0] epoch);
    return int'(epoch) % SLOTS;
  endfunction

  function automatic void prepare_slot(bit [15:0] epoch);
    int s = slot_of(epoch);
    if (!slot_used[s] || slot_epoch[s] != epoch) begin
      slot_used[s]  = 1;
      slot_epoch[s] = epoch;
      for (int p = 0; p < 4; p++)
        entry_count[s][p] = 0;
    end
  endfunction

  function automatic void store_word(int source, bit [15:0] epoch, int pair, bit [63:0] word,
                                     longint t_start, longint t_end, bit at_edge);
    int s;
    int k;
    prepare_slot(epoch);
    s = slot_of(epoch);
    k = entry_count[s][pair];
    if (k == ENTRIES) begin
      fail($sformatf("bench: too many words for epoch %0d pair %0d", epoch, pair));
      return;
    end
    entry_word[s][pair][k]   = word;
    entry_source[s][pair][k] = source;
    entry_start[s][pair][k]  = t_start;
    entry_end[s][pair][k]    = t_end;
    entry_edge[s][pair][k]   = at_edge;
    entry_count[s][pair]     = k + 1;
  endfunction

  function automatic int entry_status(int source, longint t_start, longint t_end, bit at_edge, longint t_use);
    longint reach = t_end + ((source < 8) ? LINK_TRANSIT : LOCAL_TRANSIT);
    if (at_edge)
      return MAY;
    if (source < 8) begin
      if (rx_uncertain(source, t_start, reach))
        return MAY;
    end else begin
      if (core_uncertain(t_start, reach))
        return MAY;
    end
    // a core reset after delivery and before the clear wipes the row in the sweep
    for (int w = 0; w < window_count; w++) begin
      if (window_kind[w] == WIN_CORE && window_begin[w] > reach && window_begin[w] < t_use)
        return NEVER;
      if (window_kind[w] == WIN_CORE && window_exact[w] && t_start < window_begin[w] && window_begin[w] < t_use)
        return NEVER;
    end
    return MUST;
  endfunction

  // ==========================================================================
  // Saturating lane arithmetic
  // ==========================================================================

  function automatic bit [63:0] add_saturate(bit [63:0] a, bit [63:0] b);
    bit [63:0] r;
    for (int l = 0; l < 4; l++) begin
      int s = int'($signed(a[16*l +: 16])) + int'($signed(b[16*l +: 16]));
      if (s > 32767)
        s = 32767;
      if (s < -32768)
        s = -32768;
      r[16*l +: 16] = s[15:0];
    end
    return r;
  endfunction

  // true when the lanes of a row could depend on arrival order
  function automatic bit order_dependent(bit [63:0] words [ENTRIES], int count);
    for (int l = 0; l < 4; l++) begin
      int pos = 0;
      int neg = 0;
      for (int k = 0; k < count; k++) begin
        int v = int'($signed(words[k][16*l +: 16]));
        if (v > 0)
          pos += v;
        else
          neg += v;
      end
      if (pos != 0 && neg != 0 && (pos > 32767 || neg < -32768))
        return 1;
    end
    return 0;
  endfunction

  // exact sum of a row, or known = 0 when some word may or may not be in it
  function automatic bit [63:0] row_sum(bit [15:0] epoch, int pair, longint t_use, output bit known);
    int s = slot_of(epoch);
    bit [63:0] sum = 64'd0;
    bit [63:0] terms [ENTRIES];
    int        term_source [ENTRIES];
    int count = 0;
    known = 1;
    if (!slot_used[s] || slot_epoch[s] != epoch)
      return sum;
    for (int k = 0; k < entry_count[s][pair]; k++) begin
      int st = entry_status(entry_source[s][pair][k], entry_start[s][pair][k], entry_end[s][pair][k],
                            entry_edge[s][pair][k], t_use);
      if (st == MAY) begin
        known = 0;
        uncertain_source = entry_source[s][pair][k];
        uncertain_start  = entry_start[s][pair][k];
        uncertain_edge   = entry_edge[s][pair][k];
      end
      if (st == MUST) begin
        terms[count] = entry_word[s][pair][k];
        term_source[count] = entry_source[s][pair][k];
        count++;
        sum = add_saturate(sum, entry_word[s][pair][k]);
      end
    end
    // links in step reach each bank in source order, which fixes a mixed-sign sum
    if (source_order) begin
      sum = 64'd0;
      for (int source = 0; source < 9; source++)
        for (int k = 0; k < count; k++)
          if (term_source[k] == source)
            sum = add_saturate(sum, terms[k]);
    end else if (order_dependent(terms, count))
      fail($sformatf("bench: epoch %0d pair %0d mixes signs near full scale", epoch, pair));
    return sum;
  endfunction

  // row sum from the marker lane: bit s of lane 0 says whether source s was added
  function automatic bit marker_row(bit [15:0] epoch, int pair, bit [63:0] seen, longint t_use,
                                    output bit [63:0] expected, output string why);
    int s = slot_of(epoch);
    bit [8:0] mask = seen[8:0];
    bit [8:0] allowed = 9'd0;
    bit [8:0] required = 9'd0;
    expected = 64'd0;
    why = "";
    if (seen[15:9] != 7'd0) begin
      why = "marker lane shows a word added twice or a stray word";
      return 0;
    end
    if (slot_used[s] && slot_epoch[s] == epoch) begin
      for (int k = 0; k < entry_count[s][pair]; k++) begin
        int src = entry_source[s][pair][k];
        int st = entry_status(src, entry_start[s][pair][k], entry_end[s][pair][k], entry_edge[s][pair][k], t_use);
        if (st == MUST)
          required[src] = 1;
        if (st != NEVER)
          allowed[src] = 1;
        if (st != NEVER && mask[src])
          expected = add_saturate(expected, entry_word[s][pair][k]);
      end
    end
    if ((mask & ~allowed) != 9'd0) begin
      why = $sformatf("words from sources %b were added but none was due", mask & ~allowed);
      return 0;
    end
    if ((required & ~mask) != 9'd0) begin
      why = $sformatf("words from sources %b are missing", required & ~mask);
      return 0;
    end
    return 1;
  endfunction

  // ==========================================================================
  // Playout sequencer and delay lines
  // ==========================================================================

  bit [15:0] play_pointer;
  bit [15:0] pointer_before_tick;
  longint    last_tick_time;
  bit        sweep_pending;
  bit        window_open;
  int        core_window;
  int        played_count;
  int        skipped_count;

  // clears in issue order, with the played ones marked
  bit [15:0] clear_epoch  [$];
  bit        clear_played [$];

  // expected node_valid events
  bit [15:0] play_epoch    [$];
  longint    play_deadline [$];
  bit        play_may      [$];

  // delay lines hold the epoch whose row was written, or nothing after the sweep
  bit        line_valid [4][256];
  bit [15:0] line_epoch [4][256];

  // figure of merit for the workload
  int        figure_epochs;
  int        outputs_seen;
  longint    figure_words;
  bit        figure_on;

  function automatic void on_core_reset(longint t, int window_id);
    sweep_pending = 1;
    window_open   = 0;
    core_window   = window_id;
    latency       = 8'd8;
    for (int n = 0; n < 8; n++)
      node_delay[n] = 8'd0;
    played_count  = 0;
    skipped_count = 0;
    for (int k = 0; k < play_may.size(); k++)
      play_may[k] = 1;
    for (int n = 0; n < 8; n++)
      group_count[n] = 0;
    for (int n = 0; n < 8; n++)
      link_known[n] = 0;
  endfunction

  function automatic int on_tick(bit [15:0] time_epoch, longint t);
    bit [15:0] target;
    bit [15:0] distance;
    target = time_epoch - bit16(latency);
    if (sweep_pending) begin
      // the first tick after the sweep only sets the pointer
      clear_epoch.delete();
      clear_played.delete();
      play_epoch.delete();
      play_deadline.delete();
      play_may.delete();
      for (int p = 0; p < 4; p++)
        for (int a = 0; a < 256; a++)
          line_valid[p][a] = 0;
      sweep_pending       = 0;
      window_open         = 1;
      play_pointer        = target;
      pointer_before_tick = target;
      last_tick_time      = t;
      // words held through the sweep are still arriving after the first tick
      close_window(core_window, (traffic_start > 0) ? t + 100_000 : t - 1);
      return 0;
    end
    pointer_before_tick = play_pointer;
    last_tick_time      = t;
    distance = target - play_pointer;
    if (distance >= 16'd1 && distance <= 16'd32767) begin
      for (int k = 1; k <= int'(distance); k++) begin
        clear_epoch.push_back(play_pointer + bit16(k));
        clear_played.push_back(k == int'(distance));
      end
      play_epoch.push_back(target);
      play_deadline.push_back(t + (4 * longint'(distance) + 120) * CORE_CYCLE_PS);
      play_may.push_back(0);
      played_count  += 1;
      skipped_count += int'(distance) - 1;
      play_pointer = target;
      return int'(distance);
    end
    return 0;
  endfunction

  function automatic bit [15:0] bit16(int v);
    return v[15:0];
  endfunction

  // retire clears up to and including the next played one
  function automatic void retire_clears_through(bit [15:0] epoch);
    while (clear_epoch.size() > 0) begin
      bit [15:0] e = clear_epoch.pop_front();
      bit played = clear_played.pop_front();
      for (int p = 0; p < 4; p++) begin
        line_valid[p][e[7:0]] = 1;
        line_epoch[p][e[7:0]] = e;
      end
      if (played && e == epoch)
        break;
    end
  endfunction

  function automatic void node_output(bit [15:0] epoch, bit [255:0] data);
    longint t = now_ps();
    bit     found = 0;
    while (play_epoch.size() > 0) begin
      if (play_epoch[0] == epoch) begin
        found = 1;
        break;
      end
      if (!play_may[0])
        break;
      retire_clears_through(play_epoch[0]);
      void'(play_epoch.pop_front());
      void'(play_deadline.pop_front());
      void'(play_may.pop_front());
    end
    if (!found) begin
      if (play_epoch.size() > 0)
        fail($sformatf("node_valid for epoch %0d, but epoch %0d is the next to be played", epoch, play_epoch[0]));
      else
        fail($sformatf("node_valid for epoch %0d, but no epoch is due to be played", epoch));
      return;
    end
    retire_clears_through(epoch);
    outputs_seen++;
    if (!play_may[0])
      check_node_data(epoch, data, t);
    void'(play_epoch.pop_front());
    void'(play_deadline.pop_front());
    void'(play_may.pop_front());
  endfunction

  function automatic void check_node_data(bit [15:0] epoch, bit [255:0] data, longint t);
    bit [255:0] expected;
    bit         known = 1;
    int         words = 0;
    for (int n = 0; n < 8; n++) begin
      int        pair = n / 2;
      bit [7:0]  address = epoch[7:0] - node_delay[n];
      bit [63:0] row = 64'd0;
      bit        row_known = 1;
      if (line_valid[pair][address]) begin
        bit [15:0] source_epoch = line_epoch[pair][address];
        if (marker_mode) begin
          string why;
          bit [63:0] seen = data[64*pair +: 64];
          if (node_delay[n] != 8'd0)
            fail("bench: marker mode needs zero node delays");
          if (!marker_row(source_epoch, pair, seen, t, row, why)) begin
            fail($sformatf("node_data epoch %0d node pair %0d: %s (lane 0 reads %0d)", epoch, pair, why, seen[15:0]));
            return;
          end
        end else begin
          row = row_sum(source_epoch, pair, t, row_known);
          if (!row_known) begin
            fail($sformatf("bench: epoch %0d pair %0d holds an uncertain word in exact mode (source %0d sent at %0d ns%s)",
                           source_epoch, pair, uncertain_source, uncertain_start / 1000,
                           uncertain_edge ? ", near the window edge" : ", near a reset"));
            return;
          end
        end
      end
      expected[32*n +: 32] = (n % 2 == 0) ? row[31:0] : row[63:32];
    end
    if (data !== expected) begin
      for (int n = 0; n < 8; n++)
        if (data[32*n +: 32] !== expected[32*n +: 32]) begin
          fail($sformatf("node_data epoch %0d node %0d: read I %0d Q %0d, expected I %0d Q %0d (delay %0d)",
                         epoch, n,
                         $signed(data[32*n +: 16]), $signed(data[32*n+16 +: 16]),
                         $signed(expected[32*n +: 16]), $signed(expected[32*n+16 +: 16]), node_delay[n]));
          break;
        end
      return;
    end
    if (figure_on) begin
      int s = slot_of(epoch);
      figure_epochs++;
      if (slot_used[s] && slot_epoch[s] == epoch)
        for (int p = 0; p < 4; p++)
          words += entry_count[s][p];
      figure_words += words;
    end
  endfunction

  function automatic void check_deadlines();
    longint t = now_ps();
    while (play_epoch.size() > 0 && play_deadline[0] < t) begin
      if (!play_may[0])
        fail($sformatf("no node_valid for epoch %0d, which was due to be played", play_epoch[0]));
      retire_clears_through(play_epoch[0]);
      void'(play_epoch.pop_front());
      void'(play_deadline.pop_front());
      void'(play_may.pop_front());
    end
  endfunction

  // ==========================================================================
  // Window check of a word at registration
  // ==========================================================================

  function automatic int classify(bit [15:0] epoch, int advance, longint t);
    bit [15:0] low_pointer;
    bit [15:0] high_pointer;
    bit [15:0] d_low;
    bit [15:0] d_high;
    int        class_low;
    int        class_high;
    low_pointer  = (t - last_tick_time < 60_000) ? pointer_before_tick : play_pointer;
    high_pointer = play_pointer + bit16(advance);
    d_low  = epoch - low_pointer;
    d_high = epoch - high_pointer;
    class_low  = window_class(d_low);
    class_high = window_class(d_high);
    if (class_low == class_high && (d_low - d_high) <= 16'd256)
      return class_low;
    if (trace)
      note($sformatf("epoch %0d near the window: pointer %0d to %0d, last tick %0.1f ns", epoch, low_pointer, high_pointer, real'(last_tick_time) / 1000.0));
    return WC_EDGE;
  endfunction

  function automatic int window_class(bit [15:0] d);
    if (d >= 16'd1 && d <= 16'd256)
      return WC_ACCEPT;
    if (d == 16'd0 || d >= 16'd32768)
      return WC_LATE;
    return WC_EARLY;
  endfunction

  // words that reached the window check, for the drop counters
  longint word_start [$];
  longint word_end   [$];
  int     word_class [$];
  int     word_source[$];

  function automatic void window_word(int source, bit [15:0] epoch, int pair, bit [63:0] data,
                                      longint t_start, longint t_end);
    int c = classify(epoch, (source < 8) ? advance_link : advance_local, t_start);
    word_start.push_back(t_start);
    word_end.push_back(t_end);
    word_class.push_back(c);
    word_source.push_back(source);
    if (c == WC_ACCEPT || c == WC_EDGE)
      store_word(source, epoch, pair, data, t_start, t_end, c == WC_EDGE);
  endfunction

  function automatic void local_word(bit [15:0] epoch, int pair, bit [63:0] data);
    longint t = now_ps();
    window_word(8, epoch, pair, data, t, t);
  endfunction

  // ==========================================================================
  // Receive link rules
  // ==========================================================================

  bit        link_known      [8];
  bit [15:0] link_last_stamp [8];
  bit [15:0] link_last_seq   [8];
  bit        link_counted    [8];

  // one record per packet sent by a peer
  int     packet_port  [$];
  longint packet_start [$];
  longint packet_end   [$];
  int     packet_effect[$];
  bit     packet_gap   [$];

  function automatic void on_rx_reset(int port);
    link_known[port] = 0;
  endfunction

  function automatic void link_packet(int port, int kind, bit [15:0] stamp, bit [15:0] seq,
                                      bit [63:0] words [8], longint t_start, longint t_end);
    int effect;
    bit gap = 0;
    // a counted packet since the last accepted one suppresses the next gap
    if (kind == PK_ABORTED || kind == PK_ODD_STAMP || kind == PK_BAD_CRC) begin
      effect = C_CRC_ERRORS;
      link_counted[port] = 1;
    end else if (link_known[port] && (link_last_stamp[port] - stamp) <= 16'd255) begin
      effect = C_SEQ_ERRORS;
      link_counted[port] = 1;
    end else begin
      // the first packet after a reset or flush has no sequence number to follow
      effect = C_RX_PACKETS;
      if (link_known[port] && seq != link_last_seq[port] + 16'd1 && !link_counted[port])
        gap = 1;
      link_known[port]      = 1;
      link_last_stamp[port] = stamp;
      link_last_seq[port]   = seq;
      link_counted[port]    = 0;
      for (int k = 0; k < 8; k++)
        window_word(port, (k < 4) ? stamp : stamp + 16'd1, k % 4, words[k], t_start, t_end);
    end
    packet_port.push_back(port);
    packet_start.push_back(t_start);
    packet_end.push_back(t_end);
    packet_effect.push_back(effect);
    packet_gap.push_back(gap);
  endfunction

  // ==========================================================================
  // Transmit groups
  // ==========================================================================

  // group check state per port, over the words accepted on convN
  int        group_count [8];
  bit [15:0] group_epoch [8];
  bit [63:0] group_words [8][8];
  longint    group_first [8];

  // expected packets per port
  bit [15:0] expect_stamp [8][$];
  longint    expect_first [8][$];
  longint    expect_last  [8][$];
  bit [63:0] expect_word  [8][MAX_GROUPS][8];
  int        expect_write [8];
  int        expect_slot  [8][$];

  // discard events per port
  longint discard_time  [8][$];
  int     discard_words [8][$];

  function automatic void on_tx_reset(int port);
    // the flush drops a partial group without counting it
    group_count[port] = 0;
  endfunction

  function automatic void conv_word(int port, bit [15:0] epoch, int pair, bit [63:0] data);
    longint t = now_ps();
    int     k = group_count[port];
    bit     in_order;
    in_order = (k == 0) ? (pair == 0 && !epoch[0])
                        : (pair == k % 4 && epoch == group_epoch[port] + ((k >= 4) ? 16'd1 : 16'd0));
    if (!in_order) begin
      int dropped = k;
      group_count[port] = 0;
      if (pair == 0 && !epoch[0]) begin
        k = 0;
      end else begin
        dropped++;
        k = -1;
      end
      if (dropped > 0) begin
        discard_time[port].push_back(t);
        discard_words[port].push_back(dropped);
      end
      if (k < 0)
        return;
    end
    if (k == 0) begin
      group_epoch[port] = epoch;
      group_first[port] = t;
    end
    group_words[port][k] = data;
    k++;
    group_count[port] = k;
    if (k == 8) begin
      int slot = expect_write[port];
      expect_write[port] = (slot + 1) % MAX_GROUPS;
      for (int j = 0; j < 8; j++)
        expect_word[port][slot][j] = group_words[port][j];
      expect_stamp[port].push_back(group_epoch[port]);
      expect_first[port].push_back(group_first[port]);
      expect_last[port].push_back(t);
      expect_slot[port].push_back(slot);
      group_count[port] = 0;
    end
  endfunction

  function automatic void tx_packet(int port, bit [15:0] stamp, bit [63:0] words [8]);
    int slot;
    bit known = 0;
    foreach (expect_stamp[port][k])
      if (expect_stamp[port][k] == stamp)
        known = 1;
    if (!known) begin
      fail($sformatf("phy%0d_tx: packet with timestamp %0d matches no group of eight words taken on conv%0d", port, stamp, port));
      return;
    end
    while (expect_stamp[port].size() > 0 && expect_stamp[port][0] != stamp) begin
      if (!tx_uncertain(port, expect_first[port][0], expect_last[port][0] + TX_TRANSIT)) begin
        fail($sformatf("phy%0d_tx: packet for epoch %0d is missing (packet for epoch %0d came instead)",
                       port, expect_stamp[port][0], stamp));
      end
      void'(expect_stamp[port].pop_front());
      void'(expect_first[port].pop_front());
      void'(expect_last[port].pop_front());
      void'(expect_slot[port].pop_front());
    end
    if (expect_stamp[port].size() == 0) begin
      fail($sformatf("phy%0d_tx: packet with timestamp %0d matches no group of eight words taken on conv%0d", port, stamp, port));
      return;
    end
    slot = expect_slot[port][0];
    for (int j = 0; j < 8; j++)
      if (words[j] !== expect_word[port][slot][j]) begin
        fail($sformatf("phy%0d_tx: packet %0d beat %0d carries %h, conv%0d took %h for epoch %0d pair %0d",
                       port, stamp, j + 1, words[j], port, expect_word[port][slot][j], stamp + j / 4, j % 4));
        break;
      end
    void'(expect_stamp[port].pop_front());
    void'(expect_first[port].pop_front());
    void'(expect_last[port].pop_front());
    void'(expect_slot[port].pop_front());
  endfunction

  // ==========================================================================
  // Register writes and expected register values
  // ==========================================================================

  function automatic void register_write(int node, bit [7:0] address, bit [31:0] data);
    longint t = now_ps();

    // read-only registers refuse the write
    if (address <= 8'h01 || (node == 0 && (address == 8'h3D || address == 8'h3E)))
      return;

    if (node == 0) begin
      if (address == 8'h30)
        latency = data[7:0];
      if (address >= 8'h31 && address <= 8'h38)
        node_delay[address - 8'h31] = data[7:0];
      if (address >= 8'h39 && address <= 8'h3C) begin
        preload_set[0][address - 8'h39]   = 1;
        preload_value[0][address - 8'h39] = data;
        preload_time[0][address - 8'h39]  = t;
        if (address == 8'h3B)
          played_count = 0;
        if (address == 8'h3C)
          skipped_count = 0;
      end
    end else begin
      int c = port_counter(address);
      if (c >= 0) begin
        preload_set[node][c]   = 1;
        preload_value[node][c] = data;
        preload_time[node][c]  = t;
      end
    end
  endfunction

  function automatic int port_counter(bit [7:0] address);
    case (address)
      8'h10:   return C_RX_PACKETS;
      8'h11:   return C_CRC_ERRORS;
      8'h12:   return C_SEQ_ERRORS;
      8'h13:   return C_SEQ_GAPS;
      8'h14:   return C_DROPPED;
      8'h20:   return C_TX_PACKETS;
      8'h30:   return C_TX_DISCARDS;
      default: return -1;
    endcase
  endfunction

  // packets counted on phyN_tx since the last transmit reset
  int tx_seen [8];

  // base of a counter: its preload if written after the domain's last reset
  function automatic longint counter_base(int node, int c, longint reset_time, output longint value);
    value = 0;
    if (preload_set[node][c] && preload_time[node][c] >= reset_time) begin
      value = longint'(preload_value[node][c]);
      return preload_time[node][c];
    end
    return reset_time;
  endfunction

  function automatic void port_range(int port, int c, output longint low, output longint high);
    longint value;
    longint reset_time;
    longint base;
    if (c == C_TX_PACKETS) begin
      reset_time = last_reset(WIN_TX, port);
      base = counter_base(port + 1, c, reset_time, value);
      low  = value + tx_seen[port];
      high = low;
      return;
    end
    if (c == C_TX_DISCARDS) begin
      reset_time = last_reset(WIN_CORE, 0);
      base = counter_base(port + 1, c, reset_time, value);
      low  = value;
      high = value;
      for (int k = 0; k < discard_time[port].size(); k++) begin
        longint t = discard_time[port][k];
        if (t < base)
          continue;
        if (tx_uncertain(port, t, t + TX_TRANSIT))
          high += discard_words[port][k];
        else begin
          low  += discard_words[port][k];
          high += discard_words[port][k];
        end
      end
      for (int w = 0; w < window_count; w++)
        if ((window_kind[w] == WIN_TX && window_port[w] == port) || (window_kind[w] == WIN_CORE && !window_exact[w]))
          if (window_end[w] > base && window_end[w] > traffic_start && traffic_start > 0) begin
            low  -= 8;
            high += 8;
          end
      if (low < value)
        low = value;
      return;
    end
    reset_time = last_reset(WIN_RX, port);
    base = counter_base(port + 1, c, reset_time, value);
    low  = value;
    high = value;
    begin
      bit after_uncertain = 0;
      for (int k = 0; k < packet_port.size(); k++) begin
        bit uncertain;
        if (packet_port[k] != port)
          continue;
        if (packet_end[k] + LINK_TRANSIT < base)
          continue;
        uncertain = rx_uncertain(port, packet_start[k], packet_end[k] + LINK_TRANSIT) || packet_start[k] < base;
        if (uncertain) begin
          high += 1;
          after_uncertain = 1;
          continue;
        end
        if (packet_effect[k] == c) begin
          low  += 1;
          high += 1;
        end
        if (c == C_SEQ_GAPS) begin
          if (packet_gap[k]) begin
            low  += 1;
            high += 1;
          end else if (packet_effect[k] == C_RX_PACKETS && after_uncertain)
            high += 1;
        end
        if (packet_effect[k] == C_RX_PACKETS)
          after_uncertain = 0;
      end
    end
  endfunction

  function automatic void top_range(int c, output longint low, output longint high);
    longint value;
    longint reset_time = last_reset(WIN_CORE, 0);
    longint base = counter_base(0, c, reset_time, value);
    low  = value;
    high = value;
    if (c == C_PLAYED || c == C_SKIPPED) begin
      low  = value + ((c == C_PLAYED) ? played_count : skipped_count);
      high = low;
      return;
    end
    for (int k = 0; k < word_class.size(); k++) begin
      int  wc = word_class[k];
      bit  uncertain;
      longint reach = word_end[k] + ((word_source[k] < 8) ? LINK_TRANSIT : LOCAL_TRANSIT);
      if (reach < base || (last_core_exact() && word_start[k] < base))
        continue;
      uncertain = (word_source[k] < 8) ? rx_uncertain(word_source[k], word_start[k], reach)
                                       : core_uncertain(word_start[k], reach);
      uncertain = uncertain || word_start[k] < base;
      if (uncertain || wc == WC_EDGE) begin
        if (c == C_LATE)
          high += 1;
        if (c == C_EARLY && wc != WC_ACCEPT && wc != WC_LATE)
          high += 1;
        continue;
      end
      if ((c == C_LATE && wc == WC_LATE) || (c == C_EARLY && wc == WC_EARLY)) begin
        low  += 1;
        high += 1;
      end
    end
  endfunction

  // expected value of a register; low == high when it is exact
  function automatic bit expected_register(int node, bit [7:0] address, output longint low, output longint high);
    low  = 0;
    high = 0;
    if (address == 8'h00) begin
      low = (node == 0) ? 64'h534C0000 : 64'h534C0001;
      high = low;
      return 1;
    end
    if (address == 8'h01) begin
      low = (node == 0) ? 64'h8 : 64'hE;
      high = low;
      return 1;
    end
    if (node == 0) begin
      if (address == 8'h30) begin
        low = latency;
        high = low;
        return 1;
      end
      if (address >= 8'h31 && address <= 8'h38) begin
        low = node_delay[address - 8'h31];
        high = low;
        return 1;
      end
      if (address >= 8'h39 && address <= 8'h3C) begin
        top_range(address - 8'h39, low, high);
        return 1;
      end
      if (address == 8'h3D) begin
        low = {32'd0, play_pointer, 14'd0, window_open, 1'b1};
        high = low;
        return 1;
      end
      if (address == 8'h3E) begin
        low = {32'd0, REVISION};
        high = low;
        return 1;
      end
      return 0;
    end
    begin
      int c = port_counter(address);
      if (c < 0)
        return 0;
      port_range(node - 1, c, low, high);
      return 1;
    end
  endfunction

  // ==========================================================================
  // End of run
  // ==========================================================================

  function automatic void final_checks();
    longint t = now_ps();
    for (int n = 0; n < 8; n++) begin
      while (expect_stamp[n].size() > 0) begin
        if (expect_last[n][0] + TX_TRANSIT < t && !tx_uncertain(n, expect_first[n][0], expect_last[n][0] + TX_TRANSIT))
          fail($sformatf("phy%0d_tx: packet for epoch %0d never sent", n, expect_stamp[n][0]));
        void'(expect_stamp[n].pop_front());
        void'(expect_first[n].pop_front());
        void'(expect_last[n].pop_front());
        void'(expect_slot[n].pop_front());
      end
    end
    foreach (play_epoch[k])
      if (!play_may[k])
        fail($sformatf("epoch %0d was never played", play_epoch[k]));
  endfunction

  // ==========================================================================
  // Start state
  // ==========================================================================

  initial begin
    errors        = 0;
    reported      = 0;
    marker_mode   = 0;
    source_order  = 0;
    trace         = $test$plusargs("trace");
    traffic_start = 0;
    advance_link  = 6;
    advance_local = 3;
    window_count  = 0;
    latency       = 8'd8;
    play_pointer  = 16'd0;
    pointer_before_tick = 16'd0;
    last_tick_time = 0;
    sweep_pending = 1;
    window_open   = 0;
    core_window   = 0;
    played_count  = 0;
    skipped_count = 0;
    figure_epochs = 0;
    outputs_seen  = 0;
    figure_words  = 0;
    figure_on     = 0;
    for (int n = 0; n < 8; n++) begin
      node_delay[n]      = 8'd0;
      link_known[n]      = 0;
      link_last_stamp[n] = 16'd0;
      link_last_seq[n]   = 16'd0;
      link_counted[n]    = 0;
      group_count[n]     = 0;
      group_epoch[n]     = 16'd0;
      group_first[n]     = 0;
      expect_write[n]    = 0;
      tx_seen[n]         = 0;
    end
    for (int d = 0; d < 9; d++)
      for (int c = 0; c < 8; c++) begin
        preload_set[d][c]   = 0;
        preload_value[d][c] = 32'd0;
        preload_time[d][c]  = 0;
      end
    for (int s = 0; s < SLOTS; s++) begin
      slot_used[s]  = 0;
      slot_epoch[s] = 16'd0;
      for (int p = 0; p < 4; p++)
        entry_count[s][p] = 0;
    end
    for (int p = 0; p < 4; p++)
      for (int a = 0; a < 256; a++) begin
        line_valid[p][a] = 0;
        line_epoch[p][a] = 16'd0;
      end
  end

endmodule
