// ============================================================================
// saponite_tb.sv : self-checking top-level testbench of Saponite-LX
// ============================================================================

`timescale 1ns/1ps

module saponite_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int PEER_LEAD    = 12;     // epochs a peer sends ahead of the timebase
  localparam int CONV_LEAD    = 4;      // epochs the convolver runs ahead of time_epoch
  localparam int RING_TIMEOUT = 700;    // ring cycles before a frame is given up
  localparam int SLOTS        = 6;      // peer transmissions queued at once

  // REVISION that the die must read. A metal-only fix raises bits 7:0 here
  // together with the RTL.
  localparam logic [31:0] REVISION = 32'h0000_0100;

  // minimum reset lengths, in cycles of each domain's own clock
  localparam int CORE_RESET_LENGTH = 46;
  localparam int RX_RESET_LENGTH   = 32;
  localparam int TX_RESET_LENGTH   = 32;
  localparam int RING_RESET_LENGTH = 4;

  // convN_ready is low within 6 core_clk cycles of a transmit reset here,
  // where every synchroniser takes exactly two cycles, with one phy_tx_clk
  // cycle for the flags and one each for txw_ready and convN_ready
  localparam int TX_READY_FALL = 6;

  // With the idle cycles before the CRC beat, the reads of a packet may wait
  // 1.76 ns (2 core cycles) at 16 entries and 18.04 ns (20.3 cycles) at 24.
  // A stop of 12 cycles lies well between, so 16 entries must drop and 24
  // must not.
  localparam int HOLDBACK_CYCLES = 12;
  localparam int HOLDBACKS       = 6;

  // A frame raises the domain request of the node at hop h 11 + 10h ring
  // cycles after the host starts it (51 at port 3), because each node on the
  // way stores and forwards it in 10 cycles. The pause is centred on that edge
  // and stays well inside the ring's 16-cycle clock timeout.
  localparam int REQUEST_CYCLES = 11;
  localparam int NODE_CYCLES    = 10;
  localparam int PAUSE_CYCLES   = 8;

  // A transmit clock runs 8 cycles more than a whole number of its 32-cycle
  // activity periods between stops, so four stops fall a quarter period apart.
  localparam int TX_RUN_CYCLES = 8 * 32 + 8;

  // lanes 0 and 1 of sources 0 to 2 in the round-robin order check
  localparam int ORDER_PROBE [2][3] = '{'{20000, -20000, 20000}, '{-20000, 20000, 20000}};

  // peer actions
  localparam int ACT_BAD_CRC    = 1;
  localparam int ACT_ODD_STAMP  = 2;
  localparam int ACT_ABORT      = 3;
  localparam int ACT_DUPLICATE  = 4;
  localparam int ACT_OLD        = 5;
  localparam int ACT_GAP        = 6;
  localparam int ACT_PEER_RESET = 7;
  localparam int ACT_STRAY      = 8;
  localparam int ACT_DUP_BAD    = 9;
  localparam int ACT_BACK       = 10;
  localparam int ACT_BACK_FRESH = 11;

  // packet kinds and window kinds, as numbered in the model
  localparam int PK_STRAY     = -1;
  localparam int PK_GOOD      = 0;
  localparam int PK_BAD_CRC   = 1;
  localparam int PK_ODD_STAMP = 2;
  localparam int PK_ABORTED   = 3;
  localparam int WIN_CORE     = 0;
  localparam int WIN_RX       = 1;
  localparam int WIN_TX       = 2;
  localparam int WIN_RING     = 3;
  localparam int WIN_STOP     = 4;

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic         core_clk;
  logic         core_rst_n;
  logic         phy_rx_clk   [8];
  logic         phy_rx_rst_n [8];
  logic [63:0]  phy_rx_data  [8];
  logic         phy_rx_valid [8];
  logic         phy_rx_sop   [8];
  logic         phy_tx_clk   [8];
  logic         phy_tx_rst_n [8];
  logic [63:0]  phy_tx_data  [8];
  logic         phy_tx_valid [8];
  logic         phy_tx_sop   [8];
  logic [63:0]  conv_data    [9];
  logic [15:0]  conv_epoch   [9];
  logic         conv_valid   [9];
  logic         conv_last    [9];
  logic         conv_ready   [9];
  logic         time_tick;
  logic [15:0]  time_epoch;
  logic         node_valid;
  logic [15:0]  node_epoch;
  logic [255:0] node_data;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         scan_en;
  logic         test_mode;
  logic [33:0]  scan_in;
  logic [33:0]  scan_out;

  // ==========================================================================
  // Design and model
  // ==========================================================================

  saponite dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .phy0_rx_clk    (phy_rx_clk[0]),
    .phy0_rx_rst_n  (phy_rx_rst_n[0]),
    .phy0_rx_data   (phy_rx_data[0]),
    .phy0_rx_valid  (phy_rx_valid[0]),
    .phy0_rx_sop    (phy_rx_sop[0]),
    .phy0_tx_clk    (phy_tx_clk[0]),
    .phy0_tx_rst_n  (phy_tx_rst_n[0]),
    .phy0_tx_data   (phy_tx_data[0]),
    .phy0_tx_valid  (phy_tx_valid[0]),
    .phy0_tx_sop    (phy_tx_sop[0]),
    .phy1_rx_clk    (phy_rx_clk[1]),
    .phy1_rx_rst_n  (phy_rx_rst_n[1]),
    .phy1_rx_data   (phy_rx_data[1]),
    .phy1_rx_valid  (phy_rx_valid[1]),
    .phy1_rx_sop    (phy_rx_sop[1]),
    .phy1_tx_clk    (phy_tx_clk[1]),
    .phy1_tx_rst_n  (phy_tx_rst_n[1]),
    .phy1_tx_data   (phy_tx_data[1]),
    .phy1_tx_valid  (phy_tx_valid[1]),
    .phy1_tx_sop    (phy_tx_sop[1]),
    .phy2_rx_clk    (phy_rx_clk[2]),
    .phy2_rx_rst_n  (phy_rx_rst_n[2]),
    .phy2_rx_data   (phy_rx_data[2]),
    .phy2_rx_valid  (phy_rx_valid[2]),
    .phy2_rx_sop    (phy_rx_sop[2]),
    .phy2_tx_clk    (phy_tx_clk[2]),
    .phy2_tx_rst_n  (phy_tx_rst_n[2]),
    .phy2_tx_data   (phy_tx_data[2]),
    .phy2_tx_valid  (phy_tx_valid[2]),
    .phy2_tx_sop    (phy_tx_sop[2]),
    .phy3_rx_clk    (phy_rx_clk[3]),
    .phy3_rx_rst_n  (phy_rx_rst_n[3]),
    .phy3_rx_data   (phy_rx_data[3]),
    .phy3_rx_valid  (phy_rx_valid[3]),
    .phy3_rx_sop    (phy_rx_sop[3]),
    .phy3_tx_clk    (phy_tx_clk[3]),
    .phy3_tx_rst_n  (phy_tx_rst_n[3]),
    .phy3_tx_data   (phy_tx_data[3]),
    .phy3_tx_valid  (phy_tx_valid[3]),
    .phy3_tx_sop    (phy_tx_sop[3]),
    .phy4_rx_clk    (phy_rx_clk[4]),
    .phy4_rx_rst_n  (phy_rx_rst_n[4]),
    .phy4_rx_data   (phy_rx_data[4]),
    .phy4_rx_valid  (phy_rx_valid[4]),
    .phy4_rx_sop    (phy_rx_sop[4]),
    .phy4_tx_clk    (phy_tx_clk[4]),
    .phy4_tx_rst_n  (phy_tx_rst_n[4]),
    .phy4_tx_data   (phy_tx_data[4]),
    .phy4_tx_valid  (phy_tx_valid[4]),
    .phy4_tx_sop    (phy_tx_sop[4]),
    .phy5_rx_clk    (phy_rx_clk[5]),
    .phy5_rx_rst_n  (phy_rx_rst_n[5]),
    .phy5_rx_data   (phy_rx_data[5]),
    .phy5_rx_valid  (phy_rx_valid[5]),
    .phy5_rx_sop    (phy_rx_sop[5]),
    .phy5_tx_clk    (phy_tx_clk[5]),
    .phy5_tx_rst_n  (phy_tx_rst_n[5]),
    .phy5_tx_data   (phy_tx_data[5]),
    .phy5_tx_valid  (phy_tx_valid[5]),
    .phy5_tx_sop    (phy_tx_sop[5]),
    .phy6_rx_clk    (phy_rx_clk[6]),
    .phy6_rx_rst_n  (phy_rx_rst_n[6]),
    .phy6_rx_data   (phy_rx_data[6]),
    .phy6_rx_valid  (phy_rx_valid[6]),
    .phy6_rx_sop    (phy_rx_sop[6]),
    .phy6_tx_clk    (phy_tx_clk[6]),
    .phy6_tx_rst_n  (phy_tx_rst_n[6]),
    .phy6_tx_data   (phy_tx_data[6]),
    .phy6_tx_valid  (phy_tx_valid[6]),
    .phy6_tx_sop    (phy_tx_sop[6]),
    .phy7_rx_clk    (phy_rx_clk[7]),
    .phy7_rx_rst_n  (phy_rx_rst_n[7]),
    .phy7_rx_data   (phy_rx_data[7]),
    .phy7_rx_valid  (phy_rx_valid[7]),
    .phy7_rx_sop    (phy_rx_sop[7]),
    .phy7_tx_clk    (phy_tx_clk[7]),
    .phy7_tx_rst_n  (phy_tx_rst_n[7]),
    .phy7_tx_data   (phy_tx_data[7]),
    .phy7_tx_valid  (phy_tx_valid[7]),
    .phy7_tx_sop    (phy_tx_sop[7]),
    .conv0_data     (conv_data[0]),
    .conv0_epoch    (conv_epoch[0]),
    .conv0_valid    (conv_valid[0]),
    .conv0_last     (conv_last[0]),
    .conv0_ready    (conv_ready[0]),
    .conv1_data     (conv_data[1]),
    .conv1_epoch    (conv_epoch[1]),
    .conv1_valid    (conv_valid[1]),
    .conv1_last     (conv_last[1]),
    .conv1_ready    (conv_ready[1]),
    .conv2_data     (conv_data[2]),
    .conv2_epoch    (conv_epoch[2]),
    .conv2_valid    (conv_valid[2]),
    .conv2_last     (conv_last[2]),
    .conv2_ready    (conv_ready[2]),
    .conv3_data     (conv_data[3]),
    .conv3_epoch    (conv_epoch[3]),
    .conv3_valid    (conv_valid[3]),
    .conv3_last     (conv_last[3]),
    .conv3_ready    (conv_ready[3]),
    .conv4_data     (conv_data[4]),
    .conv4_epoch    (conv_epoch[4]),
    .conv4_valid    (conv_valid[4]),
    .conv4_last     (conv_last[4]),
    .conv4_ready    (conv_ready[4]),
    .conv5_data     (conv_data[5]),
    .conv5_epoch    (conv_epoch[5]),
    .conv5_valid    (conv_valid[5]),
    .conv5_last     (conv_last[5]),
    .conv5_ready    (conv_ready[5]),
    .conv6_data     (conv_data[6]),
    .conv6_epoch    (conv_epoch[6]),
    .conv6_valid    (conv_valid[6]),
    .conv6_last     (conv_last[6]),
    .conv6_ready    (conv_ready[6]),
    .conv7_data     (conv_data[7]),
    .conv7_epoch    (conv_epoch[7]),
    .conv7_valid    (conv_valid[7]),
    .conv7_last     (conv_last[7]),
    .conv7_ready    (conv_ready[7]),
    .conv8_data     (conv_data[8]),
    .conv8_epoch    (conv_epoch[8]),
    .conv8_valid    (conv_valid[8]),
    .conv8_last     (conv_last[8]),
    .conv8_ready    (conv_ready[8]),
    .time_tick      (time_tick),
    .time_epoch     (time_epoch),
    .node_valid     (node_valid),
    .node_epoch     (node_epoch),
    .node_data      (node_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  saponite_model #(
    .REVISION (REVISION)
  ) model ();

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string test_name;
  real   core_period;
  real   ring_period;
  real   rx_period [8];
  real   tx_period [8];
  real   rx_phase  [8];
  real   tx_phase  [8];
  bit    jitter;
  bit    slow_clocks;
  real   core_slow_period;
  real   tx_slow_period [8];
  bit    core_fixed;
  bit    rx_fixed;
  bit    tx_fixed;
  bit    clocks_ready = 1'b0;
  bit    rx_clock_run [8];
  bit    tx_clock_run [8];
  bit    core_clock_run;
  int    core_stop_cycles;
  int    stopped_phase;
  bit    marker_data;
  int    gap_mode [8];
  bit [15:0] epoch_base;
  bit [15:0] saturation_first;
  int        saturation_count;
  bit [15:0] seq_start;
  bit        order_data;
  bit        pair_spread;
  int        pair_delay [64];

  function automatic bit [15:0] e16(int u);
    bit [15:0] v = u[15:0];
    return v + epoch_base;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic int random_lane(int limit);
    return int'($urandom_range(0, 2 * limit)) - limit;
  endfunction

  // one word of partial sums from a source for an epoch and pair
  function automatic bit [63:0] make_word(int source, bit [15:0] epoch, int pair);
    bit [63:0] word;
    bit [15:0] offset = epoch - saturation_first;
    // With eight sources, lanes 0 and 1 saturate, lane 2 sums to 32768 and
    // clamps, and lane 3 lands exactly on -32768.
    if (saturation_count > 0 && int'(offset) < saturation_count)
      return {16'hF000, 16'h1000, 16'hB1E0, 16'h4E20};
    for (int l = 0; l < 4; l++) begin
      int v = random_lane(marker_data ? 1000 : 3640);
      word[16*l +: 16] = v[15:0];
    end
    if (marker_data)
      word[15:0] = 16'd1 << source;
    // Lanes 0 and 1 of the links saturate only when a bank takes sources 0,
    // 1 and 2 out of their round-robin order.
    if (order_data && source < 8)
      for (int l = 0; l < 2; l++) begin
        int v = (source < 3) ? ORDER_PROBE[l][source] : random_lane(500);
        word[16*l +: 16] = v[15:0];
      end
    return word;
  endfunction

  function automatic bit [31:0] crc32(bit [63:0] beats [10]);
    bit [31:0] crc = 32'hFFFF_FFFF;
    for (int b = 0; b < 9; b++)
      for (int k = 0; k < 8; k++) begin
        crc ^= {24'd0, beats[b][8*k +: 8]};
        for (int i = 0; i < 8; i++)
          crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
    return ~crc;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // slow_clocks stretches the fast clocks while only the ring is busy, except
  // a clock whose period a plusarg fixes
  function automatic real half_period(real period, real slow_period, bit fixed);
    real half = (slow_clocks && !fixed) ? slow_period / 2.0 : period / 2.0;
    if (jitter)
      half = half * (0.92 + 0.16 * real'($urandom_range(0, 1000)) / 1000.0);
    return half;
  endfunction

  initial begin
    core_clk = 0;
    wait (clocks_ready);
    forever begin
      #(half_period(core_period, core_slow_period, core_fixed)) core_clk = 1;
      #(half_period(core_period, core_slow_period, core_fixed)) core_clk = 0;

      // A stop holds the timebase too, so stopped_phase keeps the peers
      // sending in real time
      while (core_stop_cycles > 0) begin
        #(core_period);
        stopped_phase += 1000;
        core_stop_cycles--;
      end
      while (!core_clock_run) begin
        #(core_period);
        stopped_phase += 1000;
      end
    end
  end

  initial begin
    ring_clk = 0;
    wait (clocks_ready);
    forever begin
      #(ring_period / 2.0) ring_clk = 1;
      #(ring_period / 2.0) ring_clk = 0;
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_phy_clocks
    initial begin
      phy_rx_clk[n] = 0;
      wait (clocks_ready);
      #(rx_phase[n]);
      forever begin
        while (!rx_clock_run[n])
          #(rx_period[n]);
        #(half_period(rx_period[n], 6.0 + 0.05 * n, rx_fixed)) phy_rx_clk[n] = 1;
        #(half_period(rx_period[n], 6.0 + 0.05 * n, rx_fixed)) phy_rx_clk[n] = 0;
      end
    end

    initial begin
      phy_tx_clk[n] = 0;
      wait (clocks_ready);
      #(tx_phase[n]);
      forever begin
        while (!tx_clock_run[n])
          #(tx_period[n]);
        #(half_period(tx_period[n], tx_slow_period[n], tx_fixed)) phy_tx_clk[n] = 1;
        #(half_period(tx_period[n], tx_slow_period[n], tx_fixed)) phy_tx_clk[n] = 0;
      end
    end
  end

  // ==========================================================================
  // Timebase, convolver streams and node outputs (core_clk)
  // ==========================================================================

  int  cycle;
  int  real_epoch;
  int  tick_phase;
  int  next_te;
  int  tick_count;
  int  peer_offset;
  bit  ticks_on;
  bit  ticks_started;
  bit  tick_resync;
  int  tick_hold;
  bit  core_pause;
  int  core_resume_cycle;
  int  core_quiet_cycle;
  int  last_tick_te;

  // core reset engine
  int  core_reset_request;
  int  core_reset_left;
  int  core_low_cycles;
  bit  core_judging;
  int  core_window;
  int  core_resets;
  bit  core_exact;

  // convolver streams
  bit        conv_enable      [9];
  bit        conv_pause       [9];
  bit        conv_stop_at_group [9];
  bit        conv_holding     [9];
  bit        conv_trim_even   [9];
  int        conv_backlog_max [9];
  int        conv_next_u      [9];
  int        conv_count       [9];
  int        conv_index       [9];
  int        conv_queue_u     [9][8];
  int        conv_queue_length[9][8];
  bit [63:0] conv_queue_words [9][8][4];
  int        conv_groups      [9];
  int        conv_accepted    [9];
  int        conv_discarded   [9];
  int        conv_tag         [9];
  bit [15:0] conv_tag_epoch   [9];
  bit        conv_tag_restart [9];
  bit        conv_push_now;

  function automatic void conv_push(int s, int u);
    int keep_head;
    if (conv_count[s] > 0 && (conv_index[s] > 0 || conv_holding[s]))
      keep_head = 1;
    else
      keep_head = 0;
    if (conv_count[s] - keep_head >= conv_backlog_max[s]) begin
      // the convolver drops its oldest epoch that has not started
      for (int k = keep_head; k < conv_count[s] - 1; k++) begin
        conv_queue_u[s][k] = conv_queue_u[s][k + 1];
        conv_queue_length[s][k] = conv_queue_length[s][k + 1];
        for (int p = 0; p < 4; p++)
          conv_queue_words[s][k][p] = conv_queue_words[s][k + 1][p];
      end
      conv_count[s]--;
      conv_discarded[s]++;
    end
    conv_queue_u[s][conv_count[s]] = u;
    conv_queue_length[s][conv_count[s]] = 4;
    for (int p = 0; p < 4; p++)
      conv_queue_words[s][conv_count[s]][p] = make_word(s, e16(u), p);
    conv_count[s]++;
  endfunction

  function automatic void conv_drop_head(int s);
    for (int k = 0; k < conv_count[s] - 1; k++) begin
      conv_queue_u[s][k] = conv_queue_u[s][k + 1];
      conv_queue_length[s][k] = conv_queue_length[s][k + 1];
      for (int p = 0; p < 4; p++)
        conv_queue_words[s][k][p] = conv_queue_words[s][k + 1][p];
    end
    conv_count[s]--;
  endfunction

  // explicit epoch for the window cases, outside the stream's own numbering;
  // an epoch shorter than four words has no convN_last
  function automatic void conv_push_epoch(int s, bit [15:0] epoch, int length);
    int u = int'(epoch - epoch_base);
    conv_queue_u[s][conv_count[s]] = u;
    conv_queue_length[s][conv_count[s]] = length;
    for (int p = 0; p < 4; p++)
      conv_queue_words[s][conv_count[s]][p] = make_word(s, epoch, p);
    conv_count[s]++;
  endfunction

  always @(posedge core_clk) begin
    bit boundary;
    bit tick_now;
    cycle++;

    // core reset engine
    if (core_reset_request > 0 && core_reset_left == 0) begin
      core_rst_n      <= 1'b0;
      core_reset_left  = core_reset_request;
      core_reset_request = 0;
      core_asserted();
    end else if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        core_rst_n <= 1'b1;
        core_resume_cycle = cycle + 330;
        conv_push_now = 1;
      end
    end

    // timebase
    time_tick <= 1'b0;
    tick_now = 0;
    boundary = 0;
    tick_phase += 1000;
    if (tick_phase >= 9155) begin
      tick_phase -= 9155;
      real_epoch++;
      boundary = 1;
    end
    if (tick_hold > 0)
      tick_hold--;
    if (boundary) begin
      if (core_pause) begin
        if (core_reset_left == 0 && core_rst_n && cycle >= core_resume_cycle && ticks_started && ticks_on) begin
          core_pause  = 0;
          tick_resync = 0;
          next_te = real_epoch + peer_offset;
          tick_now = 1;
        end
      end else if (tick_resync && ticks_on) begin
        tick_resync = 0;
        next_te = real_epoch + peer_offset;
        tick_now = 1;
      end else if (ticks_on && tick_hold == 0) begin
        tick_now = 1;
      end else if (ticks_started) begin
        // a held tick holds the peers back with the timebase
        peer_offset--;
      end
    end
    if (tick_now) begin
      int clears;
      time_tick  <= 1'b1;
      time_epoch <= e16(next_te);
      clears = model.on_tick(e16(next_te), now_ps());
      if (clears > 1)
        tick_hold = 4 * clears + 40;
      last_tick_te = next_te;
      next_te++;
      tick_count++;
    end

    // node outputs and readies
    if (!core_rst_n) begin
      core_low_cycles++;
      if (core_low_cycles >= 3) begin
        core_judging = 1;
        check_core_quiet("core reset");
      end
    end else begin
      core_low_cycles = 0;
      if (core_judging) begin
        if (core_pause && cycle >= core_quiet_cycle)
          check_core_quiet("sweep");
        if (node_valid)
          model.node_output(node_epoch, node_data);
        model.check_deadlines();
      end
    end

    // convolver streams
    for (int s = 0; s < 9; s++) begin
      if (!core_rst_n) begin
        // the convolver restarts with the core
        conv_count[s] = 0;
        conv_index[s] = 0;
        conv_holding[s] = 0;
        conv_tag_restart[s] = 1;
        conv_valid[s] <= 1'b0;
        conv_last[s]  <= 1'b0;
        conv_data[s]  <= {$urandom, $urandom};
        if (conv_push_now && conv_enable[s]) begin
          conv_push(s, conv_next_u[s]);
          conv_next_u[s]++;
          drive_conv(s);
        end
        continue;
      end
      conv_holding[s] = conv_valid[s] && !conv_ready[s];
      if (conv_valid[s] && conv_ready[s] && core_judging) begin
        bit [15:0] epoch;
        bit [63:0] word;
        epoch = e16(conv_queue_u[s][0]);
        word  = conv_queue_words[s][0][conv_index[s]];

        // pair tag: words since the last convN_last or the last change of epoch
        if (conv_tag_restart[s] || epoch != conv_tag_epoch[s])
          conv_tag[s] = 0;
        else
          conv_tag[s]++;
        conv_tag_epoch[s]   = epoch;
        conv_tag_restart[s] = conv_last[s];
        if (s < 8) begin
          model.conv_word(s, epoch, conv_tag[s] % 4, word);
          if (conv_index[s] == 3 && epoch[0]) begin
            conv_groups[s]++;
            if (conv_stop_at_group[s]) begin
              conv_stop_at_group[s] = 0;
              conv_pause[s] = 1;
            end
          end
        end else
          model.local_word(epoch, conv_tag[s] % 4, word);
        conv_accepted[s]++;
        conv_index[s]++;
        if (conv_index[s] == conv_queue_length[s][0]) begin
          conv_index[s] = 0;
          conv_drop_head(s);
        end
      end
      if (tick_now && conv_enable[s]) begin
        if (conv_next_u[s] < next_te - 1 + CONV_LEAD - 2)
          conv_next_u[s] = next_te - 1 + CONV_LEAD;
        while (conv_next_u[s] <= next_te - 1 + CONV_LEAD) begin
          conv_push(s, conv_next_u[s]);
          conv_next_u[s]++;
        end
      end
      if (conv_trim_even[s]) begin
        bit [15:0] head_epoch;
        head_epoch = e16(conv_queue_u[s][0]);
        conv_trim_even[s] = 0;
        if (conv_count[s] > 0 && conv_index[s] == 0 && !conv_holding[s] && !head_epoch[0])
          conv_drop_head(s);
      end
      drive_conv(s);
    end
    conv_push_now = 0;
  end

  function automatic void drive_conv(int s);
    if (conv_count[s] > 0 && (conv_holding[s] || !conv_pause[s] || conv_index[s] > 0)) begin
      conv_valid[s] <= 1'b1;
      conv_data[s]  <= conv_queue_words[s][0][conv_index[s]];
      conv_epoch[s] <= e16(conv_queue_u[s][0]);
      conv_last[s]  <= (conv_index[s] == 3 && conv_queue_length[s][0] == 4);
    end else begin
      conv_valid[s] <= 1'b0;
      conv_last[s]  <= 1'b0;
      conv_data[s]  <= {$urandom, $urandom};
      conv_epoch[s] <= 16'($urandom);
    end
  endfunction

  function automatic void check_core_quiet(string phase);
    if (node_valid)
      model.fail($sformatf("node_valid high during %s", phase));
    for (int s = 0; s < 9; s++)
      if (conv_ready[s])
        model.fail($sformatf("conv%0d_ready high during %s", s, phase));
  endfunction

  // streams of ports whose transmit session is down
  bit     transmit_down [8];
  int     down_offers   [8];
  int     down_ready    [8];
  int     down_taken    [8];
  longint down_first_ps [8];

  always @(posedge core_clk) begin
    for (int n = 0; n < 8; n++) begin
      if (!transmit_down[n])
        continue;
      if (conv_valid[n] && core_rst_n && !core_pause)
        down_offers[n]++;
      if (conv_ready[n]) begin
        if (down_ready[n] == 0)
          down_first_ps[n] = now_ps();
        down_ready[n]++;
        if (conv_valid[n])
          down_taken[n]++;
      end
    end
  end

  function automatic void check_session_down(int n);
    if (down_offers[n] == 0)
      model.fail($sformatf("bench: conv%0d offered no word with the window open while port %0d was down", n, n));
    if (down_ready[n] > 0)
      model.fail($sformatf("conv%0d_ready high in %0d cycles from %0.1f ns and %0d words taken while port %0d's transmit session is down",
                           n, down_ready[n], real'(down_first_ps[n]) / 1000.0, down_taken[n], n));
  endfunction

  function automatic void core_asserted();
    core_window = model.open_window(WIN_CORE, 0, core_exact ? now_ps() : now_ps() - 200_000);
    model.window_exact[core_window] = core_exact;
    model.on_core_reset(now_ps(), core_window);
    core_pause = 1;
    core_quiet_cycle = cycle + 2;
    core_resets++;
  endfunction

  // ==========================================================================
  // Peers sending on phyN_rx_
  // ==========================================================================

  bit        peer_enable   [8];
  bit        peer_force    [8];
  int        peer_next_u   [8];
  bit [15:0] peer_seq      [8];
  int        peer_pairs    [8];
  bit        peer_in_tx    [8];
  int        peer_beat     [8];
  int        peer_gap_left [8];
  int        peer_hold     [8];
  int        peer_rx_cycle [8];
  int        peer_packets  [8];
  int        peer_beat7_count [8];
  int        peer_crc_count   [8];

  bit [63:0] tq_beats  [8][SLOTS][10];
  int        tq_length [8][SLOTS];
  int        tq_gaps   [8][SLOTS][10];
  int        tq_kind   [8][SLOTS];
  int        tq_idle   [8][SLOTS];
  int        tq_head   [8];
  int        tq_count  [8];

  bit [63:0] history   [8][16][10];
  int        history_next [8];

  // injected link events
  int action_count;
  int action_port   [64];
  int action_pair   [64];
  int action_kind   [64];
  int action_arg    [64];

  // receive reset engine
  int rx_reset_request [8];
  int rx_reset_left    [8];
  int rx_window        [8];
  bit rx_force_start   [8];

  function automatic void add_action(int port, int pair, int kind, int arg);
    action_port[action_count] = port;
    action_pair[action_count] = pair;
    action_kind[action_count] = kind;
    action_arg[action_count]  = arg;
    action_count++;
  endfunction

  function automatic void queue_beats(int n, bit [63:0] beats [10], int length, int kind, int idle);
    int slot = (tq_head[n] + tq_count[n]) % SLOTS;
    for (int b = 0; b < 10; b++) begin
      tq_beats[n][slot][b] = beats[b];
      tq_gaps[n][slot][b]  = 0;
    end
    for (int b = 1; b < length; b++) begin
      if (gap_mode[n] == 1 && $urandom_range(0, 7) == 0)
        tq_gaps[n][slot][b] = 1;
      if (gap_mode[n] == 2 && b == 9)
        tq_gaps[n][slot][b] = (beats[0][2:1] == 2'd3) ? 2 : 3;
    end
    tq_length[n][slot] = length;
    tq_kind[n][slot]   = kind;
    tq_idle[n][slot]   = idle;
    tq_count[n]++;
  endfunction

  function automatic void make_packet(bit [15:0] stamp, bit [15:0] seq, bit [63:0] words [8], bit bad_crc,
                                      output bit [63:0] beats [10]);
    beats[0] = {32'd0, seq, stamp};
    for (int k = 0; k < 8; k++)
      beats[k + 1] = words[k];
    beats[9] = 64'd0;
    beats[9][31:0] = crc32(beats) ^ (bad_crc ? 32'h0000_0100 : 32'd0);
  endfunction

  function automatic void build_pair(int n);
    bit [63:0] words [8];
    bit [63:0] beats [10];
    bit [63:0] good  [10];
    bit [15:0] stamp = e16(peer_next_u[n]);
    bit [15:0] seq = peer_seq[n];
    int        pair = peer_pairs[n];
    for (int k = 0; k < 8; k++)
      words[k] = make_word(n, (k < 4) ? stamp : stamp + 16'd1, k % 4);
    for (int a = 0; a < action_count; a++)
      if (action_port[a] == n && action_pair[a] == pair && action_kind[a] == ACT_GAP)
        seq += 16'(action_arg[a]);
    for (int a = 0; a < action_count; a++) begin
      if (action_port[a] != n || action_pair[a] != pair)
        continue;
      case (action_kind[a])
        ACT_STRAY: begin
          for (int b = 0; b < 10; b++)
            beats[b] = {$urandom, $urandom};
          queue_beats(n, beats, 2, PK_STRAY, 1);
        end
        ACT_BAD_CRC: begin
          make_packet(stamp, seq, words, 1, beats);
          queue_beats(n, beats, 10, PK_BAD_CRC, 0);
          seq++;
        end
        ACT_ODD_STAMP: begin
          make_packet(stamp | 16'd1, seq, words, 0, beats);
          queue_beats(n, beats, 10, PK_ODD_STAMP, 0);
          seq++;
        end
        ACT_ABORT: begin
          make_packet(stamp, seq, words, 0, beats);
          queue_beats(n, beats, action_arg[a], PK_ABORTED, 0);
          seq++;
        end
        ACT_PEER_RESET: begin
          make_packet(stamp, seq, words, 0, beats);
          queue_beats(n, beats, action_arg[a], PK_ABORTED, 8);
          seq = 16'd0;
        end
        // an older timestamp, with the last sequence number or a fresh one
        ACT_BACK, ACT_BACK_FRESH: begin
          bit [63:0] old_words [8];
          bit [15:0] old_stamp = stamp - 16'd2 - 16'(action_arg[a]);
          for (int k = 0; k < 8; k++)
            old_words[k] = make_word(n, (k < 4) ? old_stamp : old_stamp + 16'd1, k % 4);
          make_packet(old_stamp, (action_kind[a] == ACT_BACK) ? seq - 16'd1 : seq, old_words, 0, beats);
          queue_beats(n, beats, 10, PK_GOOD, 0);
          if (action_kind[a] == ACT_BACK_FRESH)
            seq++;
        end
        default: ;
      endcase
    end
    make_packet(stamp, seq, words, 0, good);
    queue_beats(n, good, 10, PK_GOOD, 0);
    seq++;
    for (int a = 0; a < action_count; a++) begin
      if (action_port[a] != n || action_pair[a] != pair)
        continue;
      case (action_kind[a])
        ACT_DUPLICATE: queue_beats(n, good, 10, PK_GOOD, 0);
        ACT_DUP_BAD: begin
          beats = good;
          beats[9][0] = ~beats[9][0];
          queue_beats(n, beats, 10, PK_BAD_CRC, 0);
        end
        ACT_OLD: begin
          int back = (history_next[n] - action_arg[a] + 16) % 16;
          beats = history[n][back];
          queue_beats(n, beats, 10, PK_GOOD, 0);
        end
        default: ;
      endcase
    end
    history[n][history_next[n]] = good;
    history_next[n] = (history_next[n] + 1) % 16;
    peer_seq[n] = seq;
    peer_next_u[n] += 2;
    peer_pairs[n]++;
  endfunction

  // a peer that has fallen behind skips pairs rather than send words near the window edge
  function automatic bit peer_due(int n);
    int now_u = real_epoch + peer_offset + (tick_phase + stopped_phase) / 9155;
    if (!peer_enable[n])
      return 0;
    if (peer_next_u[n] < now_u + 6)
      peer_next_u[n] = (now_u + 7) & ~1;
    // a spread pair starts up to two epochs late, by an offset that every link shares
    if (pair_spread)
      return longint'(peer_next_u[n] - PEER_LEAD) * 9155 + pair_delay[peer_next_u[n] % 64]
             <= longint'(real_epoch + peer_offset) * 9155 + tick_phase + stopped_phase;
    return peer_next_u[n] <= now_u + PEER_LEAD;
  endfunction

  function automatic void resync_peers();
    peer_offset = next_te - real_epoch;
  endfunction

  function automatic void register_packet(int n);
    int        slot = tq_head[n];
    bit [63:0] words [8];
    longint    t_start = now_ps();
    longint    t_end;
    int        cycles = tq_length[n][slot];
    if (tq_kind[n][slot] == PK_STRAY)
      return;
    for (int b = 0; b < 10; b++)
      cycles += tq_gaps[n][slot][b];
    t_end = t_start + longint'(real'(cycles) * rx_period[n] * 1000.0);
    for (int k = 0; k < 8; k++)
      words[k] = tq_beats[n][slot][k + 1];
    model.link_packet(n, tq_kind[n][slot], tq_beats[n][slot][0][15:0], tq_beats[n][slot][0][31:16],
                      words, t_start, t_end);
    peer_packets[n]++;
  endfunction

  for (genvar n = 0; n < 8; n++) begin : g_peers
    always @(posedge phy_rx_clk[n]) begin
      peer_rx_cycle[n]++;

      // receive reset engine
      if (rx_reset_request[n] > 0 && rx_reset_left[n] == 0) begin
        phy_rx_rst_n[n] <= 1'b0;
        rx_reset_left[n] = rx_reset_request[n];
        rx_reset_request[n] = 0;
        rx_window[n] = model.open_window(WIN_RX, n, now_ps() - 150_000);
        model.on_rx_reset(n);
      end else if (rx_reset_left[n] > 0) begin
        rx_reset_left[n]--;
        if (rx_reset_left[n] == 0) begin
          phy_rx_rst_n[n] <= 1'b1;
          model.close_window(rx_window[n], now_ps() + 60_000);
          if (rx_force_start[n])
            peer_force[n] = 1;
        end
      end

      // peer transmitter
      phy_rx_valid[n] <= 1'b0;
      phy_rx_sop[n]   <= 1'b0;
      phy_rx_data[n]  <= {$urandom, $urandom};
      if (peer_force[n]) begin
        // a packet starts in the first cycle after the reset ends
        peer_force[n] = 0;
        if (peer_in_tx[n]) begin
          peer_in_tx[n] = 0;
          tq_head[n] = (tq_head[n] + 1) % SLOTS;
          tq_count[n]--;
        end
        peer_hold[n] = 0;
        if (tq_count[n] == 0)
          build_pair(n);
      end
      if (peer_hold[n] > 0) begin
        peer_hold[n]--;
      end else begin
        if (!peer_in_tx[n]) begin
          if (tq_count[n] == 0 && peer_due(n))
            build_pair(n);
          if (tq_count[n] > 0) begin
            peer_in_tx[n]    = 1;
            peer_beat[n]     = 0;
            peer_gap_left[n] = 0;
          end
        end
        if (peer_in_tx[n]) begin
          int slot;
          slot = tq_head[n];
          if (peer_gap_left[n] > 0) begin
            peer_gap_left[n]--;
          end else begin
            if (peer_beat[n] == 0)
              register_packet(n);
            if (peer_beat[n] == 7)
              peer_beat7_count[n]++;
            if (peer_beat[n] == 9)
              peer_crc_count[n]++;
            phy_rx_valid[n] <= 1'b1;
            phy_rx_sop[n]   <= (peer_beat[n] == 0 && tq_kind[n][slot] != PK_STRAY);
            phy_rx_data[n]  <= tq_beats[n][slot][peer_beat[n]];
            peer_beat[n]++;
            if (peer_beat[n] == tq_length[n][slot]) begin
              peer_in_tx[n] = 0;
              peer_hold[n]  = tq_idle[n][slot];
              tq_head[n]    = (tq_head[n] + 1) % SLOTS;
              tq_count[n]--;
            end else
              peer_gap_left[n] = tq_gaps[n][slot][peer_beat[n]];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Peers receiving on phyN_tx_
  // ==========================================================================

  int        tx_reset_request [8];
  int        tx_reset_left    [8];
  bit        tx_reset_exact   [8];
  int        tx_window        [8];
  int        tx_low_cycles    [8];
  bit        tx_judging       [8];
  bit        tx_in_packet     [8];
  int        tx_beat_count    [8];
  bit [63:0] tx_beats         [8][10];
  bit [15:0] tx_expect_seq    [8];
  int        tx_packets       [8];
  int        tx_cycle         [8];

  for (genvar n = 0; n < 8; n++) begin : g_tx_monitors
    always @(posedge phy_tx_clk[n]) begin
      tx_cycle[n]++;

      // transmit reset engine
      if (tx_reset_request[n] > 0 && tx_reset_left[n] == 0) begin
        phy_tx_rst_n[n] <= 1'b0;
        tx_reset_left[n] = tx_reset_request[n];
        tx_reset_request[n] = 0;
        tx_window[n] = model.open_window(WIN_TX, n, now_ps() - 200_000);
        model.on_tx_reset(n);
        model.tx_seen[n] = 0;
      end else if (tx_reset_left[n] > 0) begin
        tx_reset_left[n]--;
        if (tx_reset_left[n] == 0) begin
          phy_tx_rst_n[n] <= 1'b1;
          model.close_window(tx_window[n], tx_reset_exact[n] ? 0 : now_ps() + 60_000);
        end
      end

      // transmit monitor
      if (!phy_tx_rst_n[n]) begin
        tx_low_cycles[n]++;
        tx_in_packet[n]  = 0;
        tx_expect_seq[n] = 16'd0;
        if (tx_low_cycles[n] >= 3) begin
          tx_judging[n] = 1;
          if (phy_tx_valid[n] || phy_tx_sop[n])
            model.fail($sformatf("phy%0d_tx_valid or sop high during transmit reset", n));
        end
      end else if (tx_judging[n]) begin
        tx_low_cycles[n] = 0;
        if (phy_tx_sop[n] && !phy_tx_valid[n])
          model.fail($sformatf("phy%0d_tx_sop high without valid", n));
        if (tx_in_packet[n]) begin
          if (!phy_tx_valid[n]) begin
            model.fail($sformatf("phy%0d_tx: packet has a gap after beat %0d; beats must be back to back", n, tx_beat_count[n] - 1));
            tx_in_packet[n] = 0;
          end else if (phy_tx_sop[n]) begin
            model.fail($sformatf("phy%0d_tx: sop on beat %0d", n, tx_beat_count[n]));
            tx_beats[n][0] = phy_tx_data[n];
            tx_beat_count[n] = 1;
          end else begin
            tx_beats[n][tx_beat_count[n]] = phy_tx_data[n];
            tx_beat_count[n]++;
            if (tx_beat_count[n] == 10) begin
              tx_in_packet[n] = 0;
              tx_packet_done(n);
            end
          end
        end else if (phy_tx_valid[n]) begin
          if (!phy_tx_sop[n])
            model.fail($sformatf("phy%0d_tx_valid high outside a packet without sop", n));
          else begin
            tx_in_packet[n] = 1;
            tx_beats[n][0] = phy_tx_data[n];
            tx_beat_count[n] = 1;
          end
        end
      end
    end
  end

  function automatic void tx_packet_done(int n);
    bit [63:0] words [8];
    bit [63:0] beats [10];
    bit [15:0] stamp;
    bit [15:0] seq;
    beats = tx_beats[n];
    stamp = beats[0][15:0];
    seq   = beats[0][31:16];
    tx_packets[n]++;
    model.tx_seen[n]++;
    if (beats[0][63:32] != 32'd0 || beats[9][63:32] != 32'd0)
      model.fail($sformatf("phy%0d_tx: packet %0d has non-zero upper header or CRC bits", n, stamp));
    if (stamp[0])
      model.fail($sformatf("phy%0d_tx: odd timestamp %0d", n, stamp));
    if (seq != tx_expect_seq[n])
      model.fail($sformatf("phy%0d_tx: packet %0d has sequence number %0d, expected %0d", n, stamp, seq, tx_expect_seq[n]));
    tx_expect_seq[n] = seq + 16'd1;
    if (beats[9][31:0] != crc32(beats))
      model.fail($sformatf("phy%0d_tx: packet %0d has CRC %h, expected %h", n, stamp, beats[9][31:0], crc32(beats)));
    for (int k = 0; k < 8; k++)
      words[k] = beats[k + 1];
    model.tx_packet(n, stamp, words);
  endfunction

  // ==========================================================================
  // Register ring host
  // ==========================================================================

  int       ring_cycle;
  int       ring_frames;
  bit [7:0] ring_send [7];
  int       ring_send_left;
  bit       ring_waiting;
  bit       ring_got;
  bit [7:0] ring_reply [7];
  bit [7:0] ring_out_bytes [7];
  int       ring_out_count;
  bit       ring_busy;
  bit       ring_judging;
  int       ring_low_cycles;
  int       ring_reset_request;
  int       ring_reset_left;
  int       ring_window;
  bit       ring_release_frame;
  bit       ring_in_reset_window;

  always @(posedge ring_clk) begin
    ring_cycle++;

    // ring reset engine
    if (ring_reset_request > 0 && ring_reset_left == 0) begin
      ring_rst_n <= 1'b0;
      ring_reset_left = ring_reset_request;
      ring_reset_request = 0;
      ring_window = model.open_window(WIN_RING, 0, now_ps());
    end else if (ring_reset_left > 0) begin
      ring_reset_left--;
      if (ring_reset_left == 0) begin
        ring_rst_n <= 1'b1;
        model.close_window(ring_window, now_ps() + longint'(20.0 * ring_period * 1000.0));
        if (ring_release_frame) begin
          ring_release_frame = 0;
          ring_send_left = 7;
        end
      end
    end

    // frame driver
    if (ring_send_left > 0) begin
      ring_in_frame <= 1'b1;
      ring_in_data  <= ring_send[7 - ring_send_left];
      ring_send_left--;
    end else begin
      ring_in_frame <= 1'b0;
      ring_in_data  <= 8'($urandom);
    end

    // frame monitor
    if (!ring_rst_n) begin
      ring_low_cycles++;
      ring_out_count = 0;
      if (ring_low_cycles >= 3) begin
        ring_judging = 1;
        if (ring_out_frame)
          model.fail("ring_out_frame high during ring reset");
      end
    end else begin
      ring_low_cycles = 0;
      if (ring_judging) begin
        if (ring_out_frame) begin
          if (ring_out_count == 7) begin
            model.fail("ring_out_frame high for more than seven cycles");
            ring_out_count = 0;
          end
          ring_out_bytes[ring_out_count] = ring_out_data;
          ring_out_count++;
          if (ring_out_count == 7) begin
            if (!ring_waiting)
              model.fail("frame on ring_out with no frame in flight");
            else begin
              ring_reply   = ring_out_bytes;
              ring_got     = 1;
              ring_waiting = 0;
            end
          end
        end else begin
          if (ring_out_count > 0 && ring_out_count < 7)
            model.fail($sformatf("ring_out frame of %0d bytes", ring_out_count));
          ring_out_count = 0;
        end
      end
    end
  end

  // one access; got is low when no frame came back
  task automatic ring_access(input int hop, input bit write, input bit [7:0] address, input bit [31:0] data,
                             output bit got, output bit done, output bit error, output bit [31:0] value,
                             output int cycles);
    int start;
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1;
    @(posedge ring_clk);
    ring_send[0] = 8'(hop);
    ring_send[1] = {7'd0, write};
    ring_send[2] = address;
    ring_send[3] = data[31:24];
    ring_send[4] = data[23:16];
    ring_send[5] = data[15:8];
    ring_send[6] = data[7:0];
    ring_got = 0;
    ring_waiting = 1;
    ring_send_left = 7;
    ring_frames++;
    start = ring_cycle;
    while (!ring_got && ring_cycle - start < RING_TIMEOUT)
      @(posedge ring_clk);
    ring_waiting = 0;
    got    = ring_got;
    cycles = ring_cycle - start;
    done   = ring_reply[1][7];
    error  = ring_reply[1][6];
    value  = {ring_reply[3], ring_reply[4], ring_reply[5], ring_reply[6]};
    if (got) begin
      if (ring_reply[0] != 8'(hop - 9))
        model.fail($sformatf("ring reply hop count %0d, sent %0d, expected %0d", ring_reply[0], hop, 8'(hop - 9)));
      if (ring_reply[2] != address)
        model.fail($sformatf("ring reply address %h, sent %h", ring_reply[2], address));
      if (ring_reply[1][5:0] != {5'd0, write})
        model.fail($sformatf("ring reply command %h for command %h", ring_reply[1], {7'd0, write}));
      if (hop >= 9 && (done || error || value != data))
        model.fail($sformatf("ring frame with hop count %0d was executed by some node", hop));
      if (hop < 9 && !done)
        model.fail($sformatf("ring frame to node %0d address %h came back without done", hop, address));
      if (hop < 9 && write && !error && value != data)
        model.fail($sformatf("ring write to node %0d address %h came back with data %h", hop, address, value));
    end
    ring_busy = 0;
  endtask

  function automatic int tx_total();
    int total = 0;
    for (int n = 0; n < 8; n++)
      total += tx_packets[n];
    return total;
  endfunction

  function automatic string node_name(int node);
    return (node == 0) ? "top" : $sformatf("port %0d", node - 1);
  endfunction

  task automatic ring_write(int node, bit [7:0] address, bit [31:0] data);
    bit got, done, error;
    bit [31:0] value;
    int cycles;
    ring_access(node, 1, address, data, got, done, error, value, cycles);
    if (!got)
      model.fail($sformatf("ring write to %s address %h: no reply", node_name(node), address));
    else if (error)
      model.fail($sformatf("ring write to %s address %h: error set", node_name(node), address));
    else
      model.register_write(node, address, data);
  endtask

  // read and compare with the model
  task automatic ring_check(int node, bit [7:0] address);
    bit got, done, error;
    bit [31:0] value;
    int cycles;
    longint low, high;
    ring_access(node, 0, address, 32'h0BAD_F00D, got, done, error, value, cycles);
    if (model.trace)
      $display("ring read %s %h -> %h in %0d cycles at %0.1f ns", node_name(node), address, value, cycles, $realtime);
    if (!got) begin
      model.fail($sformatf("ring read of %s address %h: no reply", node_name(node), address));
      return;
    end
    if (error) begin
      model.fail($sformatf("ring read of %s address %h: error set", node_name(node), address));
      return;
    end
    if (!model.expected_register(node, address, low, high)) begin
      model.fail($sformatf("bench: no expectation for %s address %h", node_name(node), address));
      return;
    end
    if (model.trace)
      $display("  expected %0d to %0d", low, high);
    // counters wrap at 32 bits
    if (low == high) begin
      if (value != low[31:0])
        model.fail($sformatf("%s register %h reads %0d (%h), expected %0d (%h)",
                             node_name(node), address, value, value, low[31:0], low[31:0]));
      return;
    end
    while (low > 64'hFFFF_FFFF) begin
      low  -= 64'h1_0000_0000;
      high -= 64'h1_0000_0000;
    end
    if (high > 64'hFFFF_FFFF && (longint'(value) >= low || longint'(value) <= high - 64'h1_0000_0000))
      return;
    if (longint'(value) < low || longint'(value) > high)
      model.fail($sformatf("%s register %h reads %0d, expected %0d to %0d", node_name(node), address, value, low, high));
  endtask

  // an access that must fail at once with error set
  task automatic ring_expect_error(int node, bit write, bit [7:0] address, int limit, string what);
    bit got, done, error;
    bit [31:0] value;
    int cycles;
    ring_access(node, write, address, 32'h1234_5678, got, done, error, value, cycles);
    if (!got)
      model.fail($sformatf("%s: no reply", what));
    else if (!error)
      model.fail($sformatf("%s: reply without error", what));
    else if (cycles > limit)
      model.fail($sformatf("%s: error reply took %0d ring cycles, a plain access takes %0d", what, cycles, limit));
  endtask

  // ==========================================================================
  // Scenario helpers
  // ==========================================================================

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ticks(int count);
    int target = tick_count + count;
    while (tick_count < target)
      @(posedge core_clk);
  endtask

  task automatic core_reset(int length);
    core_reset_request = length;
    @(posedge core_clk);
    while (core_reset_request > 0 || core_reset_left > 0)
      @(posedge core_clk);
  endtask

  task automatic rx_reset(int n, int length);
    rx_reset_request[n] = length;
    while (rx_reset_request[n] > 0 || rx_reset_left[n] > 0)
      @(posedge phy_rx_clk[n]);
  endtask

  task automatic tx_reset(int n, int length);
    tx_reset_request[n] = length;
    while (tx_reset_request[n] > 0 || tx_reset_left[n] > 0)
      @(posedge phy_tx_clk[n]);
  endtask

  // every domain in reset together, each for its minimum length
  task automatic all_resets();
    core_reset_request = CORE_RESET_LENGTH;
    ring_reset_request = RING_RESET_LENGTH;
    for (int n = 0; n < 8; n++) begin
      rx_reset_request[n] = RX_RESET_LENGTH;
      tx_reset_request[n] = TX_RESET_LENGTH;
    end
    #50;
  endtask

  // sweep, sessions and the ring are up
  task automatic wait_ready();
    while (core_reset_left > 0 || core_reset_request > 0)
      @(posedge core_clk);
    core_cycles(340);
    repeat (24) @(posedge ring_clk);
  endtask

  task automatic start_ticks();
    ticks_started = 1;
    ticks_on = 1;
    tick_resync = 1;
    wait_ticks(1);
  endtask

  task automatic start_traffic(int peers, bit local_stream, int tx_streams);
    model.traffic_start = now_ps();
    // a stream that starts again never repeats an epoch it has sent
    for (int n = 0; n < 8; n++) begin
      if (peers[n]) begin
        if (peer_next_u[n] < ((real_epoch + peer_offset + 2) & ~1))
          peer_next_u[n] = (real_epoch + peer_offset + 2) & ~1;
        peer_enable[n] = 1;
      end
    end
    // a transmit stream starts on an odd epoch, which its port discards
    for (int s = 0; s < 9; s++) begin
      if ((s < 8 && tx_streams[s]) || (s == 8 && local_stream)) begin
        if (conv_next_u[s] < next_te - 1 + CONV_LEAD)
          conv_next_u[s] = (s < 8) ? ((next_te - 1 + CONV_LEAD) | 1) : next_te - 1 + CONV_LEAD;
        conv_enable[s] = 1;
      end
    end
  endtask

  task automatic stop_traffic();
    for (int n = 0; n < 8; n++)
      peer_enable[n] = 0;
    for (int s = 0; s < 9; s++)
      conv_enable[s] = 0;
    for (int n = 0; n < 8; n++)
      while (peer_in_tx[n] || tq_count[n] > 0)
        @(posedge phy_rx_clk[n]);
    while (1) begin
      bit busy = 0;
      for (int s = 0; s < 9; s++)
        if (conv_count[s] > 0)
          busy = 1;
      if (!busy)
        break;
      @(posedge core_clk);
    end
  endtask

  // The fast clocks run at 5.0 to 6.4 ns while the ring does all the work, which
  // keeps register reads short in simulation. A domain's activity flag then
  // changes every 102 ns at most, inside the ring's 160 ns timeout.
  task automatic quiet_clocks(bit on);
    slow_clocks = on;
    repeat (4) @(posedge ring_clk);
  endtask

  // core reset with the links quiet, a few cycles after their last commits
  task automatic quiet_core_reset(int delay);
    for (int n = 0; n < 8; n++)
      peer_enable[n] = 0;
    for (int n = 0; n < 8; n++)
      while (peer_in_tx[n] || tq_count[n] > 0)
        @(posedge phy_rx_clk[n]);
    repeat (delay) @(posedge phy_rx_clk[0]);
    core_exact = 1;
    core_reset(CORE_RESET_LENGTH);
    core_exact = 0;
    wait_ticks(1);
  endtask

  // a pause in the timebase, for changes that must not meet a tick
  task automatic hold_ticks();
    ticks_on = 0;
    core_cycles(100);
  endtask

  task automatic release_ticks();
    ticks_on = 1;
  endtask

  task automatic ring_write_quiet(int node, bit [7:0] address, bit [31:0] data);
    hold_ticks();
    ring_write(node, address, data);
    release_ticks();
  endtask

  // further registers that a run reads at its end
  int       final_node    [$];
  bit [7:0] final_address [$];

  // port registers in read order: READY, the receive counters, TX_PACKETS, TX_DISCARDS
  bit [7:0] port_registers [8] = '{8'h01, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h20, 8'h30};

  // registers of the top and of the ports in the mask, compared with the model
  task automatic check_registers(int ports, int registers);
    ring_check(0, 8'h00);
    ring_check(0, 8'h01);
    ring_check(0, 8'h30);
    for (int a = 8'h39; a <= 8'h3E; a++)
      ring_check(0, 8'(a));
    for (int n = 0; n < 8; n++) begin
      if (!ports[n])
        continue;
      for (int r = 0; r < 8; r++)
        if (registers[r])
          ring_check(n + 1, port_registers[r]);
    end
    foreach (final_node[k])
      ring_check(final_node[k], final_address[k]);
  endtask

  task automatic finish_run(int ports, int registers);
    stop_traffic();
    wait_ticks(PEER_LEAD + int'(model.latency) + 6);
    ticks_on = 0;
    core_cycles(200);
    model.check_deadlines();

    quiet_clocks(1);
    check_registers(ports, registers);
    model.final_checks();
    report_run();
  endtask

  task automatic report_run();
    $display("node outputs checked %0d, transmit packets checked %0d, ring frames %0d",
             model.outputs_seen, tx_total(), ring_frames);
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", model.errors);
    $finish;
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================

  bit [7:0] top_map  [17] = '{8'h00, 8'h01, 8'h30, 8'h31, 8'h32, 8'h33, 8'h34, 8'h35,
                              8'h36, 8'h37, 8'h38, 8'h39, 8'h3A, 8'h3B, 8'h3C, 8'h3D, 8'h3E};
  bit [7:0] port_map [9]  = '{8'h00, 8'h01, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h20, 8'h30};

  // value that each register of each node must read
  bit [31:0] map_value [9][17];

  function automatic int map_size(int node);
    return (node == 0) ? 17 : 9;
  endfunction

  function automatic bit [7:0] map_address(int node, int index);
    return (node == 0) ? top_map[index] : port_map[index];
  endfunction

  function automatic string register_name(int node, bit [7:0] address);
    case (address)
      8'h00: return "NODE_ID";
      8'h01: return "READY";
      default: ;
    endcase
    if (node == 0)
      case (address)
        8'h30:   return "LATENCY";
        8'h39:   return "LATE_DROPS";
        8'h3A:   return "EARLY_DROPS";
        8'h3B:   return "PLAYED";
        8'h3C:   return "SKIPPED";
        8'h3D:   return "STATUS";
        8'h3E:   return "REVISION";
        default: return $sformatf("NODE_DELAY%0d", address - 8'h31);
      endcase
    case (address)
      8'h10:   return "RX_PACKETS";
      8'h11:   return "CRC_ERRORS";
      8'h12:   return "SEQ_ERRORS";
      8'h13:   return "SEQ_GAPS";
      8'h14:   return "DROPPED";
      8'h20:   return "TX_PACKETS";
      default: return "TX_DISCARDS";
    endcase
  endfunction

  // reset value and writable bits of one register
  function automatic void map_field(int node, bit [7:0] address, output bit [31:0] reset_value,
                                    output bit [31:0] writable);
    reset_value = 32'd0;
    writable    = 32'hFFFF_FFFF;
    if (address == 8'h00)
      reset_value = (node == 0) ? 32'h534C_0000 : 32'h534C_0001;
    if (node == 0 && address == 8'h3E)
      reset_value = REVISION;
    if (address <= 8'h01 || (node == 0 && (address == 8'h3D || address == 8'h3E)))
      writable = 32'd0;
    if (node == 0 && address >= 8'h30 && address <= 8'h38)
      writable = 32'h0000_00FF;
    if (node == 0 && address == 8'h30)
      reset_value = 32'd8;
  endfunction

  task automatic map_check(int node, int index, output int cycles, output bit [31:0] value);
    bit got, done, error;
    bit [7:0]  address = map_address(node, index);
    string     name = $sformatf("%s %s (%h)", node_name(node), register_name(node, address), address);
    ring_access(node, 0, address, 32'h0BAD_F00D, got, done, error, value, cycles);
    if (model.trace)
      $display("ring read %s -> %h in %0d cycles at %0.1f ns", name, value, cycles, $realtime);
    if (!got)
      model.fail($sformatf("ring read of %s: no reply", name));
    else if (error)
      model.fail($sformatf("ring read of %s: error set", name));
    else if (value != map_value[node][index])
      model.fail($sformatf("%s reads %h, expected %h", name, value, map_value[node][index]));
  endtask

  task automatic map_check_all();
    int        cycles;
    bit [31:0] value;
    for (int node = 0; node < 9; node++)
      for (int index = 0; index < map_size(node); index++)
        map_check(node, index, cycles, value);
  endtask

  // Each writable register gets all ones but for a tag of its node and
  // index in bits 7:0, so a write that lands in another register shows.
  task automatic map_write_all(bit restore);
    for (int node = 0; node < 9; node++)
      for (int index = 0; index < map_size(node); index++) begin
        bit [7:0]  address = map_address(node, index);
        bit [31:0] reset_value, writable, data;
        map_field(node, address, reset_value, writable);
        if (writable == 32'd0)
          continue;
        data = restore ? reset_value : ~{24'd0, 4'(node), 4'(index)};
        ring_write(node, address, data);
        map_value[node][index] = data & writable;
      end
  endtask

  // writes to read-only registers end with error set, no later than a read
  // of the same domain
  task automatic map_write_read_only(int local_cycles, int core_cycles);
    for (int node = 0; node < 9; node++)
      for (int index = 0; index < map_size(node); index++) begin
        bit got, done, error;
        bit [31:0] value;
        int        cycles;
        bit [7:0]  address = map_address(node, index);
        bit [31:0] reset_value, writable;
        int        limit = (address[7:4] == 4'd0) ? local_cycles : core_cycles;
        string     name = $sformatf("%s %s (%h)", node_name(node), register_name(node, address), address);
        map_field(node, address, reset_value, writable);
        if (writable != 32'd0)
          continue;
        ring_access(node, 1, address, 32'hFFFF_FFFF, got, done, error, value, cycles);
        if (model.trace)
          $display("ring write %s refused in %0d cycles", name, cycles);
        if (!got)
          model.fail($sformatf("write to %s: no reply", name));
        else if (!error)
          model.fail($sformatf("write to %s: reply without error", name));
        else if (cycles > limit)
          model.fail($sformatf("write to %s: error reply took %0d ring cycles, a read takes %0d", name, cycles, limit));
      end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // all eight links at 79% load with the local stream
  task automatic run_workload();
    wait_ready();
    start_ticks();
    start_traffic(8'hFF, 1, 8'hFF);
    wait_ticks(24);
    model.figure_on = 1;
    $display("FIGURE steady_from_ns %0d", longint'($realtime));
    wait_ticks(200);
    model.figure_on = 0;
    $display("FIGURE steady_to_ns %0d", longint'($realtime));
    if (model.figure_epochs == 0)
      model.fail("no epoch was played in the measured window");
    else
      $display("FIGURE accumulations_per_epoch %0.2f", real'(model.figure_words) / real'(model.figure_epochs));
    final_node    = '{1, 1, 1, 8, 8, 8};
    final_address = '{8'h11, 8'h12, 8'h13, 8'h11, 8'h12, 8'h13};
    finish_run(8'hFF, 8'hE3);
  endtask

  // all links on one clock, back to back, each gap placed before the CRC beat
  task automatic run_aligned();
    wait_ready();
    start_ticks();
    start_traffic(8'hFF, 1, 8'h0F);
    wait_ticks(80);

    // the links end together, so every port has words inside the top when the
    // core reset comes, and all of them must be lost
    for (int k = 0; k < 6; k++) begin
      quiet_core_reset(3 + 2 * k);
      start_traffic(8'hFF, 1, 8'h0F);
      wait_ticks(8);
    end
    wait_ticks(12);

    // Round-robin order. Port 7 sends alone first, so that it is the last
    // grant of every bank and the links that follow in step are served in
    // source order. Playout clears then split the line at random places.
    conv_enable[8] = 0;
    quiet_core_reset(5);
    order_data = 1;
    pair_spread = 1;
    for (int n = 0; n < 8; n++)
      gap_mode[n] = 0;
    model.source_order = 1;
    start_traffic(8'h80, 0, 8'h0F);
    wait_ticks(16);
    while (peer_in_tx[7] || tq_count[7] > 0)
      @(posedge phy_rx_clk[7]);
    for (int n = 0; n < 7; n++) begin
      peer_next_u[n] = peer_next_u[7];
      peer_enable[n] = 1;
    end
    wait_ticks(140);
    finish_run(8'hFF, 8'h22);
  endtask

  task automatic run_link_errors();
    wait_ready();
    quiet_clocks(1);

    // every counter of every port loads its own value, high bits set
    for (int node = 1; node <= 8; node++)
      for (int r = 1; r < 8; r++)
        ring_write(node, port_registers[r], 32'hFFF0_0000 | 32'(node << 12) | 32'(r << 4));

    // counters load on a write and wrap
    ring_write(3, 8'h10, 32'd1000);
    ring_write(3, 8'h11, 32'h1234_0000);
    ring_write(3, 8'h12, 32'd7);
    ring_write(4, 8'h13, 32'hFFFF_FFFF);
    ring_write(3, 8'h14, 32'd5);
    ring_write(3, 8'h20, 32'h100);
    ring_write(3, 8'h30, 32'd9);
    ring_write(0, 8'h39, 32'h55);
    ring_write(0, 8'h3A, 32'hAA00_0000);
    ring_write(0, 8'h3B, 32'h1000);
    ring_write(0, 8'h3C, 32'h7);

    // addresses that must fail
    ring_expect_error(1, 0, 8'h15, RING_TIMEOUT, "read of unmapped port address 0x15");
    ring_expect_error(0, 0, 8'h3F, RING_TIMEOUT, "read of unmapped top address 0x3F");
    ring_expect_error(0, 1, 8'h00, RING_TIMEOUT, "write to the top's NODE_ID");
    ring_expect_error(5, 1, 8'h01, RING_TIMEOUT, "write to port 4 READY");
    ring_expect_error(2, 0, 8'h40, RING_TIMEOUT, "read of domain 4 in port 1");
    begin
      bit got, done, error;
      bit [31:0] value;
      int cycles;
      ring_access(20, 0, 8'h10, 32'hCAFE_0001, got, done, error, value, cycles);
      if (!got)
        model.fail("frame past the last node did not come back");
    end

    // every port meets every error, so each port's own logic is exercised;
    // a repeat 254 epochs back is dropped, one 256 back is taken and is late
    for (int n = 0; n < 8; n++) begin
      add_action(n, 6, ACT_BAD_CRC, 0);
      add_action(n, 9, ACT_DUPLICATE, 0);
      add_action(n, 12, ACT_GAP, 1 + n);
      add_action(n, 15, ACT_ODD_STAMP, 0);
      add_action(n, 18, ACT_ABORT, 1 + n);
      add_action(n, 21, ACT_OLD, 3);
      add_action(n, 24, ACT_BACK, 254);
      add_action(n, 27, ACT_BACK, 256);
    end
    // a repeat with a fresh sequence number leaves no gap for the next packet
    add_action(3, 30, ACT_BACK_FRESH, 200);
    add_action(0, 7, ACT_GAP, 2);
    add_action(1, 30, ACT_DUP_BAD, 0);
    add_action(6, 32, ACT_PEER_RESET, 6);
    add_action(7, 4, ACT_STRAY, 0);
    gap_mode[2] = 1;
    gap_mode[6] = 1;

    final_node    = '{3, 3, 3};
    final_address = '{8'h01, 8'h20, 8'h30};
    quiet_clocks(0);
    start_ticks();
    start_traffic(8'hFF, 1, 8'hFF);
    wait_ticks(76);
    finish_run(8'hFF, 8'hFE);
  endtask

  // each reset alone at its minimum length, swept across crossings
  task automatic run_resets_alone();
    model.marker_mode = 1;
    marker_data = 1;
    wait_ready();
    start_ticks();
    start_traffic(8'hFF, 1, 8'hFF);
    wait_ticks(12);
    fork
      // receive reset of port 1 around a commit, a packet starting at release
      begin
        rx_force_start[1] = 1;
        for (int k = 0; k < 6; k++) begin
          int seen = peer_beat7_count[1];
          while (peer_beat7_count[1] == seen)
            @(posedge phy_rx_clk[1]);
          repeat (k) @(posedge phy_rx_clk[1]);
          rx_reset(1, RX_RESET_LENGTH);
          repeat (40) @(posedge phy_rx_clk[1]);
        end
        rx_force_start[1] = 0;
      end
      // transmit reset of port 4 around a group taken into its FIFO
      begin
        for (int k = 0; k < 6; k++) begin
          int groups = conv_groups[4];
          while (conv_groups[4] == groups)
            @(posedge core_clk);
          repeat (k) @(posedge phy_tx_clk[4]);
          tx_reset(4, TX_RESET_LENGTH);
          repeat (60) @(posedge phy_tx_clk[4]);
        end
      end
      // ring reset with a frame in the first cycle after it
      begin
        repeat (30) @(posedge ring_clk);
        ring_reset_with_access();
      end
    join
    wait_ticks(6);

    // receive reset of ports 0 and 4 in each cycle after a CRC beat, through the word reads
    fork
      quiet_receive_resets(0);
      quiet_receive_resets(4);
    join
    wait_ticks(6);

    // core reset in each cycle after a commit of port 0, through the word reads
    for (int k = 0; k < 8; k++) begin
      int seen = peer_crc_count[0];
      while (peer_crc_count[0] == seen)
        @(posedge phy_rx_clk[0]);
      core_cycles(1 + k);
      core_reset(CORE_RESET_LENGTH);
      wait_ticks(3);
    end
    wait_ticks(6);

    quiet_core_reset(6);
    start_traffic(8'hFF, 1, 8'hFF);
    wait_ticks(20);
    finish_run(8'h13, 8'hFF);
  endtask

  // The link stays quiet from the CRC beat until 82 ns after the reset ends,
  // past the 60 ns in which the model leaves its words uncertain, so the first
  // packet after each reset must reach the banks whole. The next reset waits
  // 410 ns, because its window opens 150 ns early and the model gives a word
  // 150 ns to reach the banks.
  task automatic quiet_receive_resets(int n);
    for (int k = 0; k < 12; k++) begin
      int seen = peer_crc_count[n];
      wait (peer_crc_count[n] != seen);
      peer_enable[n] = 0;
      repeat (k) @(posedge phy_rx_clk[n]);
      rx_reset(n, RX_RESET_LENGTH);
      repeat (64) @(posedge phy_rx_clk[n]);
      peer_enable[n] = 1;
      repeat (320) @(posedge phy_rx_clk[n]);
    end
  endtask

  task automatic ring_reset_with_access();
    bit got, done, error;
    bit [31:0] value;
    int cycles;
    int start;
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1;
    ring_send[0] = 8'd0;
    ring_send[1] = 8'd0;
    ring_send[2] = 8'h00;
    ring_send[3] = 8'h0;
    ring_send[4] = 8'h0;
    ring_send[5] = 8'h0;
    ring_send[6] = 8'h0;
    ring_got = 0;
    ring_waiting = 1;
    ring_release_frame = 1;
    ring_reset_request = RING_RESET_LENGTH;
    start = ring_cycle;
    while (!ring_got && ring_cycle - start < RING_TIMEOUT)
      @(posedge ring_clk);
    ring_waiting = 0;
    if (ring_got) begin
      value = {ring_reply[3], ring_reply[4], ring_reply[5], ring_reply[6]};
      if (ring_reply[0] != 8'hF7 || ring_reply[2] != 8'h00 || !ring_reply[1][7] ||
          (!ring_reply[1][6] && value != 32'h534C_0000))
        model.fail($sformatf("frame sent as the ring reset ended came back wrong: %h %h %h %h",
                             ring_reply[0], ring_reply[1], ring_reply[2], value));
    end
    ring_busy = 0;
    repeat (30) @(posedge ring_clk);
    ring_check(0, 8'h00);
    ring_check(3, 8'h01);
  endtask

  task automatic run_resets_together();
    model.marker_mode = 1;
    marker_data = 1;

    // from the start state, reset at time zero
    wait_ready();
    start_ticks();
    start_traffic(8'hFF, 1, 8'hFF);
    wait_ticks(30);

    // again in mid-traffic
    all_resets();
    wait_ready();
    wait_ticks(40);
    finish_run(8'hFF, 8'h63);
  endtask

  task automatic run_latency();
    bit [7:0] delays [8] = '{8'd0, 8'd1, 8'd3, 8'd7, 8'd16, 8'd100, 8'd255, 8'd42};
    wait_ready();
    quiet_clocks(1);
    for (int n = 0; n < 8; n++)
      ring_write(0, 8'(8'h31 + n), {24'hABCDEF, delays[n]});
    quiet_clocks(0);
    start_ticks();
    start_traffic(8'hFF, 1, 8'h00);
    wait_ticks(30);
    ring_write_quiet(0, 8'h30, 32'd11);
    wait_ticks(20);
    ring_write_quiet(0, 8'h30, 32'd8);
    wait_ticks(300);
    final_node    = '{0, 0, 0};
    final_address = '{8'h32, 8'h35, 8'h38};
    finish_run(8'h00, 8'h00);
  endtask

  // A receive clock stops and a receive reset is held in mid-traffic, with
  // ring accesses to both. Port 7 has no peer and its PHY clocks never run,
  // and port 2 is held in transmit reset across a core reset, past the tick
  // that opens the window. Neither stream may take a word until its port's
  // transmit session is up.
  task automatic run_link_down();
    int     plain_cycles;
    int     cycles;
    int     taken;
    int     limit;
    int     packets;
    longint fall_ps;
    longint bound_ps;
    longint last_high_ps;

    model.marker_mode = 1;
    marker_data = 1;

    // Port 7's clocks never run, so its resets end after their length in time
    #(real'(TX_RESET_LENGTH + 4) * tx_period[7]);
    rx_reset_request[7] = 0;
    tx_reset_request[7] = 0;
    phy_rx_rst_n[7] = 1'b1;
    phy_tx_rst_n[7] = 1'b1;
    transmit_down[7] = 1;

    wait_ready();
    start_ticks();
    start_traffic(8'h7F, 1, 8'hFF);
    wait_ticks(16);

    // transmit reset of port 2 in traffic, with conv2_ready high
    while (!conv_ready[2])
      @(posedge core_clk);
    tx_reset_request[2] = 1_000_000;
    wait (!phy_tx_rst_n[2]);
    fall_ps = now_ps();
    bound_ps = fall_ps + longint'(real'(TX_READY_FALL) * core_period * 1000.0);
    if (!conv_ready[2])
      model.fail("bench: conv2_ready already low when phy2_tx_rst_n fell");

    // conv2_ready must read low at every core_clk edge past the bound
    cycles = 0;
    taken = 0;
    last_high_ps = fall_ps;
    @(posedge core_clk);
    while (conv_ready[2] && cycles < 4 * TX_READY_FALL) begin
      if (now_ps() > bound_ps)
        model.fail($sformatf("conv2_ready high at %0.1f ns, %0.2f core_clk periods after phy2_tx_rst_n fell (at most %0d)",
                             real'(now_ps()) / 1000.0, real'(now_ps() - fall_ps) / (core_period * 1000.0),
                             TX_READY_FALL));
      if (conv_valid[2])
        taken++;
      cycles++;
      last_high_ps = now_ps();
      @(posedge core_clk);
    end
    $display("conv2_ready low %0d core_clk cycles after phy2_tx_rst_n fell, last high %0.2f periods after it, %0d words taken on conv2 meanwhile",
             cycles, real'(last_high_ps - fall_ps) / (core_period * 1000.0), taken);
    transmit_down[2] = 1;

    // core reset 30 cycles after the transmit reset, window open again
    core_cycles(29 - cycles);
    core_reset(CORE_RESET_LENGTH + 1);
    while (core_pause)
      @(posedge core_clk);
    wait_ticks(6);

    // port 2's session comes up again
    tx_reset_left[2] = 1;
    while (!phy_tx_rst_n[2])
      @(posedge core_clk);
    transmit_down[2] = 0;
    check_session_down(2);
    limit = int'($ceil(16.0 * tx_period[2] / core_period)) + 4;
    cycles = 0;
    while (!conv_ready[2] && cycles < limit) begin
      cycles++;
      @(posedge core_clk);
    end
    if (!conv_ready[2])
      model.fail($sformatf("conv2_ready still low %0d core_clk cycles after phy2_tx_rst_n rose", cycles));
    else
      $display("conv2_ready high %0d core_clk cycles after phy2_tx_rst_n rose", cycles);

    taken = conv_accepted[2];
    packets = tx_packets[2];
    wait_ticks(12);
    if (conv_accepted[2] == taken)
      model.fail("no word taken on conv2 after port 2's transmit session came up");
    if (tx_packets[2] == packets)
      model.fail("no packet sent on phy2_tx after port 2's transmit session came up");

    // a plain access sets the bound for an error that comes at once
    begin
      bit got, done, error;
      bit [31:0] value;
      ring_access(1, 0, 8'h00, 32'd0, got, done, error, value, plain_cycles);
      if (!got || error || value != 32'h534C_0001)
        model.fail("port 0 NODE_ID read failed");
    end

    // write to port 0's receive domain in flight when its clock stops
    fork
      begin
        bit got, done, error;
        bit [31:0] value;
        int cycles;
        ring_access(1, 1, 8'h11, 32'h00AB_CDEF, got, done, error, value, cycles);
        if (!got || !error)
          model.fail("write in flight when phy0_rx_clk stopped did not end with error");
      end
      begin
        // the frame reaches port 0 a few cycles after its clock stops
        repeat (12) @(posedge ring_clk);
        rx_clock_run[0] = 0;
        rx_window[0] = model.open_window(WIN_STOP, 0, now_ps() - 150_000);
      end
    join
    // held until released below
    rx_reset_request[5] = 1_000_000;
    repeat (40) @(posedge ring_clk);

    // traffic pauses while the ring does the rest
    for (int n = 0; n < 8; n++)
      peer_enable[n] = 0;
    for (int s = 0; s < 9; s++)
      conv_enable[s] = 0;
    hold_ticks();
    quiet_clocks(1);

    ring_expect_error(1, 0, 8'h10, plain_cycles + 12, "read of port 0 receive domain with its clock stopped");
    ring_expect_error(6, 0, 8'h10, plain_cycles + 12, "read of port 5 receive domain in reset");
    ring_expect_error(6, 1, 8'h13, plain_cycles + 12, "write to port 5 receive domain in reset");
    begin
      bit got, done, error;
      bit [31:0] value;
      int cycles;
      ring_access(1, 0, 8'h01, 32'd0, got, done, error, value, cycles);
      if (!got || error || value != 32'h4 + 32'h8)
        model.fail($sformatf("port 0 READY reads %h with its receive clock stopped, expected 0000000c", value));
      ring_access(6, 0, 8'h01, 32'd0, got, done, error, value, cycles);
      if (!got || error || value != 32'h4 + 32'h8)
        model.fail($sformatf("port 5 READY reads %h in receive reset, expected 0000000c", value));
      ring_access(8, 0, 8'h01, 32'd0, got, done, error, value, cycles);
      if (!got || error || value != 32'h8)
        model.fail($sformatf("port 7 READY reads %h with its PHY clocks never started, expected 00000008", value));
      ring_access(1, 0, 8'h20, 32'd0, got, done, error, value, cycles);
      if (!got || error)
        model.fail("port 0 transmit domain not reachable while its receive clock is stopped");
      ring_access(3, 0, 8'h10, 32'd0, got, done, error, value, cycles);
      if (!got || error)
        model.fail("port 2 receive domain not reachable while port 0 is down");
      ring_access(0, 0, 8'h3D, 32'd0, got, done, error, value, cycles);
      if (!got || error)
        model.fail("top core domain not reachable while port 0 is down");
    end

    // links return
    rx_clock_run[0] = 1;
    rx_reset_left[5] = 1;
    while (rx_reset_left[5] > 0)
      @(posedge phy_rx_clk[5]);
    repeat (40) @(posedge ring_clk);
    ring_check(1, 8'h01);
    ring_check(6, 8'h01);
    slow_clock_activity();
    stopped_transmit_clock(0, plain_cycles);
    stopped_transmit_clock(4, plain_cycles);
    quiet_clocks(0);
    model.close_window(rx_window[0], now_ps() + 100_000);
    release_ticks();
    start_traffic(8'h7F, 1, 8'hFF);
    wait_ticks(30);

    // the convolver drops the epochs that port 7 never took
    check_session_down(7);
    transmit_down[7] = 0;
    conv_enable[7] = 0;
    conv_count[7] = 0;
    finish_run(8'h25, 8'hFF);
  endtask

  // At 19 ns, a clock changes its activity flag only every 304 ns, so the
  // ring must find it stopped for at least 124 ns of every such period. With
  // core_clk and the transmit clocks of ports 0 and 4 at 19 ns, reads of READY
  // at spread times must see the core not ready at least once in the top and
  // in port 0, and the transmit side not ready at least once in ports 0 and 4.
  task automatic slow_clock_activity();
    bit got, done, error;
    bit [31:0] value;
    int cycles;
    int nodes [3] = '{0, 1, 5};
    bit core_stopped_seen [3] = '{0, 0, 1};
    bit tx_stopped_seen [3] = '{1, 0, 0};
    core_slow_period = 19.0;
    tx_slow_period[0] = 19.0;
    tx_slow_period[4] = 19.0;
    repeat (40) @(posedge ring_clk);
    for (int k = 0; k < 18; k++) begin
      int node = nodes[k % 3];
      repeat ($urandom_range(1, 31)) @(posedge ring_clk);
      ring_access(node, 0, 8'h01, 32'd0, got, done, error, value, cycles);
      if (model.trace)
        $display("READY of %s reads %h at %0.1f ns", node_name(node), value, $realtime);
      if (!got || error)
        model.fail($sformatf("READY read of %s failed with slow clocks", node_name(node)));
      else begin
        if (!value[3])
          core_stopped_seen[k % 3] = 1;
        if (!value[2])
          tx_stopped_seen[k % 3] = 1;
      end
    end
    for (int k = 0; k < 3; k++) begin
      if (!core_stopped_seen[k])
        model.fail($sformatf("%s kept its core ready in six READY reads with core_clk at 19 ns, whose activity flag changes every 304 ns",
                             node_name(nodes[k])));
      if (!tx_stopped_seen[k])
        model.fail($sformatf("%s kept its transmit side ready in six READY reads with its transmit clock at 19 ns, whose activity flag changes every 304 ns",
                             node_name(nodes[k])));
    end
    core_slow_period = 5.0;
    tx_slow_period[0] = 6.02;
    tx_slow_period[4] = 6.22;
    repeat (60) @(posedge ring_clk);
    foreach (nodes[k])
      ring_check(nodes[k], 8'h01);
  endtask

  // The transmit clock of a port stops four times, a quarter of its activity
  // period apart, each time with the session up. Every stop must clear the
  // transmit bit of READY and end a transmit access at once with error set.
  task automatic stopped_transmit_clock(int port, int plain_cycles);
    bit got, done, error;
    bit [31:0] value;
    int cycles;
    for (int k = 0; k < 4; k++) begin
      fork
        begin
          repeat (TX_RUN_CYCLES) @(posedge phy_tx_clk[port]);
          tx_clock_run[port] = 0;
        end
        begin
          repeat (60) @(posedge ring_clk);
          ring_check(port + 1, 8'h01);
        end
      join
      repeat (24) @(posedge ring_clk);
      ring_access(port + 1, 0, 8'h01, 32'd0, got, done, error, value, cycles);
      if (!got || error)
        model.fail($sformatf("port %0d READY read failed with its transmit clock stopped", port));
      else if (value[2])
        model.fail($sformatf("port %0d READY reads %h with its transmit clock stopped, expected bit 2 clear", port, value));
      else
        ring_expect_error(port + 1, 0, 8'h20, plain_cycles + 12,
                          $sformatf("read of port %0d transmit domain with its clock stopped", port));
      tx_clock_run[port] = 1;
    end
    repeat (60) @(posedge ring_clk);
    ring_check(port + 1, 8'h01);
  endtask

  task automatic run_window();
    bit [15:0] pointer;
    epoch_base = 16'hFFC0;
    saturation_first = 16'hFFF0 + 16'd24;
    saturation_count = 12;
    seq_start = 16'hFFFA;
    for (int n = 0; n < 8; n++)
      peer_seq[n] = seq_start;
    wait_ready();
    start_ticks();
    start_traffic(8'h7F, 1, 8'hFF);
    wait_ticks(100);

    // timebase held so that the pointer stands still, with P odd
    hold_ticks();
    if (!model.play_pointer[0]) begin
      release_ticks();
      wait_ticks(1);
      hold_ticks();
    end
    pointer = model.play_pointer;
    model.advance_link  = 0;
    model.advance_local = 0;

    // peer 7: late, accepted at the far edge, early, and early plus late
    begin
      bit [63:0] words [8];
      bit [63:0] beats [10];
      bit [15:0] stamps [4] = '{pointer - 16'd1, pointer + 16'd255, pointer + 16'd257, pointer + 16'd32767};
      for (int k = 0; k < 4; k++) begin
        for (int j = 0; j < 8; j++)
          words[j] = make_word(7, stamps[k] + 16'(j / 4), j % 4);
        make_packet(stamps[k], peer_seq[7], words, 0, beats);
        peer_seq[7]++;
        queue_beats(7, beats, 10, PK_GOOD, 2);
        while (tq_count[7] > 0)
          @(posedge phy_rx_clk[7]);
      end
    end

    // pair tags restart on a change in any one epoch bit, without convN_last
    for (int b = 0; b < 16; b++) begin
      bit [15:0] first = (b == 0) ? 16'h0101 : 16'h0100 + 16'(64 * b);
      bit [15:0] second = first ^ (16'd1 << b);
      for (int n = 0; n < 8; n++) begin
        while (conv_count[n] > 4)
          @(posedge core_clk);
        conv_push_epoch(n, first, 2);
        conv_push_epoch(n, second, 4);
        conv_push_epoch(n, second + 16'd1, 4);
      end
      if (b < 3) begin
        bit [15:0] near = pointer + 16'd248;
        while (conv_count[8] > 4)
          @(posedge core_clk);
        conv_push_epoch(8, near, 2);
        conv_push_epoch(8, near ^ (16'd1 << b), 4);
      end
    end

    // local stream: late, first accepted, last accepted, early
    conv_push_epoch(8, pointer, 4);
    conv_push_epoch(8, pointer + 16'd1, 4);
    conv_push_epoch(8, pointer + 16'd256, 4);
    conv_push_epoch(8, pointer + 16'd257, 4);
    while (conv_count[8] > 0)
      @(posedge core_clk);
    core_cycles(200);
    model.advance_link  = 6;
    model.advance_local = 3;

    // play the first accepted epoch, then jump so that the far edge is played soon
    release_ticks();
    wait_ticks(1);
    hold_ticks();
    next_te = next_te + 239;
    release_ticks();
    wait_ticks(1);
    while (tick_hold > 0)
      @(posedge core_clk);
    resync_peers();
    wait_ticks(30);
    finish_run(8'h80, 8'hFF);
  endtask

  // a stream held by its port's transmit reset while the convolver drops epochs
  task automatic run_stall();
    wait_ready();
    start_ticks();
    start_traffic(8'hFF, 1, 8'hFF);
    conv_backlog_max[3] = 3;
    wait_ticks(20);
    begin
      conv_stop_at_group[3] = 1;
      while (!conv_pause[3])
        @(posedge core_clk);
      // every group taken so far has left on phy3_tx
      while (model.expect_stamp[3].size() > 0)
        @(posedge phy_tx_clk[3]);
      repeat (4) @(posedge phy_tx_clk[3]);
    end
    // nothing is in flight, so the model knows every outcome of this reset
    tx_reset_exact[3] = 1;
    tx_reset_request[3] = 250;
    while (tx_reset_left[3] == 0)
      @(posedge phy_tx_clk[3]);
    model.close_window(tx_window[3], 0);
    core_cycles(4);
    conv_trim_even[3] = 1;
    conv_pause[3] = 0;
    while (tx_reset_left[3] > 0)
      @(posedge phy_tx_clk[3]);
    wait_ticks(40);
    if (conv_discarded[3] == 0)
      model.fail("bench: convolver 3 never dropped an epoch during the stall");
    finish_run(8'h08, 8'hFF);
  endtask

  // The reads are held back by stopping core_clk a few cycles after a CRC
  // beat of port 0, one receive cycle later each time, while every link goes
  // on sending. Forcing rxw_ready low at a port would not do, because the
  // top's skid pair takes words on its own registered ready.
  task automatic run_holdback();
    wait_ready();
    start_ticks();
    start_traffic(8'hFF, 1, 8'hFF);
    wait_ticks(20);
    for (int k = 0; k < HOLDBACKS; k++) begin
      int seen = peer_crc_count[0];
      while (peer_crc_count[0] == seen)
        @(posedge phy_rx_clk[0]);
      repeat (2 + k) @(posedge phy_rx_clk[0]);
      core_stop_cycles = HOLDBACK_CYCLES;
      while (peer_crc_count[0] < seen + 8)
        @(posedge phy_rx_clk[0]);
    end
    wait_ticks(20);
    finish_run(8'hFF, 8'h22);
  endtask

  task automatic run_sync_jitter();
    jitter = 1;
    wait_ready();
    start_ticks();
    start_traffic(8'hFF, 1, 8'hFF);
    for (int k = 0; k < 2; k++) begin
      wait_ticks(20);
      ring_check(0, 8'h00);
      ring_check(4 * k + 2, 8'h01);
    end
    wait_ticks(20);
    finish_run(8'hFF, 8'h42);
  endtask

  task automatic run_domain_clock(int port, int domain, bit run);
    case (domain)
      1: rx_clock_run[port] = run;
      2: tx_clock_run[port] = run;
      default: core_clock_run = run;
    endcase
  endtask

  // A domain clock that stops for less than the ring's timeout leaves the
  // access in progress, so the write must complete once the clock runs again.
  task automatic paused_write(int port, int domain, bit [7:0] address, bit [31:0] data);
    fork
      ring_write(port + 1, address, data);
      begin
        wait (ring_waiting);
        repeat (REQUEST_CYCLES + NODE_CYCLES * (port + 1) - PAUSE_CYCLES / 2) @(posedge ring_clk);
        run_domain_clock(port, domain, 0);
        repeat (PAUSE_CYCLES) @(posedge ring_clk);
        run_domain_clock(port, domain, 1);
      end
    join
  endtask

  task automatic run_pauses();
    int pause_ports [3] = '{0, 3, 4};
    wait_ready();

    // ports 0, 3 and 4 written with each of their domain clocks paused at the request
    foreach (pause_ports[k]) begin
      int port = pause_ports[k];
      paused_write(port, 1, 8'h12, 32'h0012_3400 | 32'(port));
      paused_write(port, 2, 8'h20, 32'h0020_5600 | 32'(port));
      paused_write(port, 3, 8'h30, 32'h0030_7800 | 32'(port));

      // A write that never completed leaves the ring stalled, and every later
      // access would wait out its timeout.
      if (model.errors > 0)
        report_run();
    end

    start_ticks();
    start_traffic(8'hFF, 1, 8'h0F);
    wait_ticks(12);

    // port 7's receive clock stops in its low phase, one beat later in each packet
    for (int k = 0; k < 10; k++) begin
      int seen = peer_packets[7];
      while (peer_packets[7] == seen)
        @(posedge phy_rx_clk[7]);
      repeat (k) @(posedge phy_rx_clk[7]);
      rx_clock_run[7] = 0;
      #(4.0 * rx_period[7]);
      rx_clock_run[7] = 1;
    end
    wait_ticks(4);

    // core resets with the last words of the aligned links at the corner
    for (int k = 0; k < 3; k++) begin
      quiet_core_reset(4 + 3 * k);
      start_traffic(8'hFF, 1, 8'h0F);
      wait_ticks(8);
    end
    finish_run(8'h99, 8'hFF);
  endtask

  // every register of every node read after reset, written, read back and restored
  task automatic run_registers();
    int        local_cycles;
    int        core_cycles;
    int        revision_cycles;
    bit [31:0] value;

    for (int node = 0; node < 9; node++)
      for (int index = 0; index < map_size(node); index++) begin
        bit [31:0] writable;
        map_field(node, map_address(node, index), map_value[node][index], writable);
      end

    // READY while every domain but the ring is held in reset
    core_reset_request = 1_000_000;
    for (int n = 0; n < 8; n++) begin
      rx_reset_request[n] = 1_000_000;
      tx_reset_request[n] = 1_000_000;
    end
    quiet_clocks(1);
    while (!ring_rst_n || ring_reset_left > 0 || ring_reset_request > 0)
      @(posedge ring_clk);
    repeat (24) @(posedge ring_clk);
    for (int node = 0; node < 9; node++)
      map_check(node, 1, local_cycles, value);

    core_reset_left = 1;
    for (int n = 0; n < 8; n++) begin
      rx_reset_left[n] = 1;
      tx_reset_left[n] = 1;
    end
    wait_ready();

    // READY and STATUS reset to zero, but by now every session is up and the
    // sweep has ended
    map_value[0][1] = 32'h0000_0008;
    for (int node = 1; node < 9; node++)
      map_value[node][1] = 32'h0000_000E;
    map_value[0][15] = 32'h0000_0001;

    // after reset
    map_check(0, 0, local_cycles, value);
    map_check(0, 2, core_cycles, value);
    $display("ring cycles of a read: %0d in the ring domain, %0d in the top's core domain", local_cycles, core_cycles);
    map_check(0, 16, revision_cycles, value);
    $display("REVISION read 0x%h", value);
    map_check_all();

    // tagged ones, then writes to the read-only registers
    map_write_all(0);
    map_write_read_only(local_cycles, core_cycles);
    map_check_all();

    // reset values restored
    map_write_all(1);
    map_check_all();

    model.final_checks();
    report_run();
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================

  initial begin
    int seed;
    int start_extra;
    real period;


    // defaults
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    core_period = 0.8889;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    ring_period = 10.0;
    for (int n = 0; n < 8; n++) begin
      rx_period[n] = 1.280 + 0.002 * real'(n - 4);
      tx_period[n] = 1.281 + 0.0015 * real'(3 - n);
      rx_phase[n]  = 0.137 * real'(n);
      tx_phase[n]  = 0.091 * real'(n) + 0.05;
      if (test_name == "aligned" || test_name == "pauses") begin
        rx_period[n] = 1.280;
        rx_phase[n]  = 0.0;
      end
      rx_clock_run[n] = 1;
      tx_clock_run[n] = 1;
      tx_slow_period[n] = 6.02 + 0.05 * real'(n);
      gap_mode[n] = (test_name == "aligned" || test_name == "holdback") ? 2 : 0;
    end

    // port 7 has no peer in the link_down run, so its PHY clocks never start
    if (test_name == "link_down") begin
      rx_clock_run[7] = 0;
      tx_clock_run[7] = 0;
    end

    // A clock that a plusarg sets keeps that period through the whole run, as
    // at the signed-off periods for power, and every port gets the same one.
    core_fixed = $value$plusargs("core_period_ns=%f", period);
    if (core_fixed)
      core_period = period;
    rx_fixed = $value$plusargs("rx_period_ns=%f", period);
    if (rx_fixed)
      for (int n = 0; n < 8; n++)
        rx_period[n] = period;
    tx_fixed = $value$plusargs("tx_period_ns=%f", period);
    if (tx_fixed)
      for (int n = 0; n < 8; n++)
        tx_period[n] = period;
    if ($value$plusargs("ring_period_ns=%f", period))
      ring_period = period;
    jitter = 0;
    slow_clocks = 0;
    core_stop_cycles = 0;
    core_clock_run = 1;
    stopped_phase = 0;
    core_slow_period = 5.0;
    marker_data = 0;
    epoch_base = 16'd0;
    saturation_first = 16'd0;
    saturation_count = 0;
    seq_start = 16'd0;
    order_data = 0;
    pair_spread = 0;
    for (int k = 0; k < 64; k++)
      pair_delay[k] = $urandom_range(0, 18309);

    // bench state
    cycle = 0;
    real_epoch = 0;
    tick_phase = 0;
    next_te = 0;
    tick_count = 0;
    peer_offset = 0;
    ticks_on = 0;
    ticks_started = 0;
    tick_resync = 0;
    tick_hold = 0;
    core_pause = 0;
    core_resume_cycle = 0;
    core_quiet_cycle = 0;
    last_tick_te = 0;
    core_reset_request = 0;
    core_reset_left = 0;
    core_low_cycles = 0;
    core_judging = 0;
    core_resets = 0;
    core_exact = 0;
    conv_push_now = 0;
    action_count = 0;
    ring_cycle = 0;
    ring_frames = 0;
    ring_send_left = 0;
    ring_waiting = 0;
    ring_got = 0;
    ring_out_count = 0;
    ring_busy = 0;
    ring_judging = 0;
    ring_low_cycles = 0;
    ring_reset_request = 0;
    ring_reset_left = 0;
    ring_release_frame = 0;
    for (int k = 0; k < 7; k++) begin
      ring_send[k]  = 8'd0;
      ring_reply[k] = 8'd0;
    end
    for (int s = 0; s < 9; s++) begin
      conv_enable[s] = 0;
      conv_pause[s] = 0;
      conv_stop_at_group[s] = 0;
      conv_holding[s] = 0;
      conv_trim_even[s] = 0;
      conv_backlog_max[s] = 4;
      conv_next_u[s] = 0;
      conv_count[s] = 0;
      conv_index[s] = 0;
      conv_tag[s] = 0;
      conv_tag_epoch[s] = 16'd0;
      conv_tag_restart[s] = 1;
      conv_groups[s] = 0;
      conv_accepted[s] = 0;
      conv_discarded[s] = 0;
      conv_valid[s] = 1'b0;
      conv_last[s] = 1'b0;
      conv_data[s] = 64'd0;
      conv_epoch[s] = 16'd0;
    end
    for (int n = 0; n < 8; n++) begin
      transmit_down[n] = 0;
      down_offers[n] = 0;
      down_ready[n] = 0;
      down_taken[n] = 0;
      down_first_ps[n] = 0;
    end
    for (int n = 0; n < 8; n++) begin
      peer_enable[n] = 0;
      peer_force[n] = 0;
      peer_next_u[n] = 0;
      peer_seq[n] = 16'd0;
      peer_pairs[n] = 0;
      peer_in_tx[n] = 0;
      peer_beat[n] = 0;
      peer_gap_left[n] = 0;
      peer_hold[n] = 0;
      peer_rx_cycle[n] = 0;
      peer_packets[n] = 0;
      peer_beat7_count[n] = 0;
      peer_crc_count[n] = 0;
      tq_head[n] = 0;
      tq_count[n] = 0;
      history_next[n] = 0;
      rx_reset_request[n] = 0;
      rx_reset_left[n] = 0;
      rx_window[n] = 0;
      rx_force_start[n] = 0;
      tx_reset_request[n] = 0;
      tx_reset_left[n] = 0;
      tx_reset_exact[n] = 0;
      tx_window[n] = 0;
      tx_low_cycles[n] = 0;
      tx_judging[n] = 0;
      tx_in_packet[n] = 0;
      tx_beat_count[n] = 0;
      tx_expect_seq[n] = 16'd0;
      tx_packets[n] = 0;
      tx_cycle[n] = 0;
      phy_rx_valid[n] = 1'b0;
      phy_rx_sop[n] = 1'b0;
      phy_rx_data[n] = 64'd0;
    end
    time_tick = 1'b0;
    time_epoch = 16'd0;
    ring_in_frame = 1'b0;
    ring_in_data = 8'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 34'd0;

    // CRC self-check against the check value of "123456789"
    begin
      bit [31:0] crc = 32'hFFFF_FFFF;
      string text = "123456789";
      for (int k = 0; k < 9; k++) begin
        crc ^= {24'd0, text[k]};
        for (int i = 0; i < 8; i++)
          crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
      if (~crc != 32'hCBF4_3926)
        model.fail("bench: CRC-32 check value wrong");
    end

    // Start reset, at the minimum lengths in resets_together and four cycles
    // longer otherwise. The engines take one cycle fewer, because the first
    // edge of each clock already sees the reset low.
    start_extra = (test_name == "resets_together") ? 0 : 4;
    core_reset_request = CORE_RESET_LENGTH + start_extra - 1;
    ring_reset_request = RING_RESET_LENGTH + start_extra / 2 - 1;
    for (int n = 0; n < 8; n++) begin
      rx_reset_request[n] = RX_RESET_LENGTH + start_extra - 1;
      tx_reset_request[n] = TX_RESET_LENGTH + start_extra - 1;
    end
    clocks_ready = 1;

    case (test_name)
      "workload":        run_workload();
      "aligned":         run_aligned();
      "link_errors":     run_link_errors();
      "resets_alone":    run_resets_alone();
      "resets_together": run_resets_together();
      "latency":         run_latency();
      "link_down":       run_link_down();
      "window":          run_window();
      "stall":           run_stall();
      "sync_jitter":     run_sync_jitter();
      "holdback":        run_holdback();
      "pauses":          run_pauses();
      "registers":       run_registers();
      default: begin
        model.fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

  // ==========================================================================
  // Reset edge at the start
  // ==========================================================================

  // Every reset falls 10 ps after time zero, before the first clock edge. A
  // reset that only starts low gives the asynchronous clears no edge, and a
  // random start state would then stand until the first clock edge.
  initial begin
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    for (int n = 0; n < 8; n++) begin
      phy_rx_rst_n[n] = 1'b1;
      phy_tx_rst_n[n] = 1'b1;
    end
    #0.01;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int n = 0; n < 8; n++) begin
      phy_rx_rst_n[n] = 1'b0;
      phy_tx_rst_n[n] = 1'b0;
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  // The register run makes 432 ring accesses of about 1.1 us each
  initial begin
    int limit_us;
    wait (clocks_ready);
    limit_us = (test_name == "registers") ? 800 : 200;
    #(limit_us * 1000);
    model.fail($sformatf("watchdog: run %s did not finish in %0d us", test_name, limit_us));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
