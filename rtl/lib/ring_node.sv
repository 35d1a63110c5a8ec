// ============================================================================
// ring_node.sv : register ring node, ring clock side
// ============================================================================

module ring_node #(
  parameter logic [31:0] NODE_ID        = 32'h534C_0000,
  parameter logic [3:1]  DOMAIN_PRESENT = 3'b100
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0]       ring_in_data,
  input  logic             ring_in_frame,
  output logic [7:0]       ring_out_data,
  output logic             ring_out_frame,

  output logic [3:1]       domain_request,
  output logic [3:1]       domain_running,
  output logic [3:1][2:0]  domain_ring_flag,
  output logic [3:0]       domain_register,
  output logic             domain_write,
  output logic [31:0]      domain_write_data,
  input  logic [3:1]       domain_acknowledge,
  input  logic [3:1][2:0]  domain_flag,
  input  logic [3:1]       domain_activity,
  input  logic [3:1][31:0] domain_read_data,
  input  logic [3:1]       domain_error
);

  typedef enum logic [2:0] {
    RECEIVE = 3'd0,
    EXECUTE = 3'd1,
    REQUEST = 3'd2,
    RELEASE = 3'd3,
    SEND    = 3'd4
  } node_state_t;

  node_state_t node_state;
  logic [7:0]  in_data;
  logic        in_frame;
  logic [55:0] frame;
  logic [2:0]  byte_count;
  logic [3:1]  ready;
  logic [3:1]  acknowledge_seen;

  // ---------------------------------------------------------------------------
  // Frame fields
  // ---------------------------------------------------------------------------
  logic [7:0]  frame_hop;
  logic        frame_write;
  logic        frame_error;
  logic [3:0]  frame_domain;
  logic [3:0]  frame_register;
  logic [31:0] frame_data;

  assign frame_hop      = frame[55:48];
  assign frame_error    = frame[46];
  assign frame_write    = frame[40];
  assign frame_domain   = frame[39:36];
  assign frame_register = frame[35:32];
  assign frame_data     = frame[31:0];

  assign domain_register   = frame_register;
  assign domain_write      = frame_write;
  assign domain_write_data = frame_data;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  // Two stages without reset cover the reset synchroniser, so a frame that
  // starts in the first cycle after ring_rst_n rises is still taken whole. A
  // frame starts only on a rising frame bit, so one cut by a reset is dropped.
  logic [7:0] in_data_early;
  logic       in_frame_early;
  logic       in_frame_last;
  logic       frame_start;

  always_ff @(posedge clk) begin
    in_data_early  <= ring_in_data;
    in_frame_early <= ring_in_frame;
    in_data        <= in_data_early;
    in_frame       <= in_frame_early;
    in_frame_last  <= in_frame;
  end

  assign frame_start = in_frame && !in_frame_last;

  // ---------------------------------------------------------------------------
  // Domain links
  // ---------------------------------------------------------------------------
  for (genvar domain = 1; domain <= 3; domain++) begin : g_domain
    if (DOMAIN_PRESENT[domain]) begin : g_present
      logic       activity;
      logic       activity_last;
      logic [3:0] idle_cycles;
      logic       running;
      logic       session_up;
      logic       ack_copy_clear;

      sync_bit u_activity_sync (
        .clk      (clk),
        .clear    (!rst_n),
        .async_in (domain_activity[domain]),
        .sync_out (activity)
      );

      // clock seen running: a change of the activity flag within 16 cycles
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          activity_last <= 1'b0;
          idle_cycles   <= 4'd0;
          running       <= 1'b0;
        end else begin
          activity_last <= activity;
          if (activity != activity_last) begin
            idle_cycles <= 4'd0;
            running     <= 1'b1;
          end else if (idle_cycles == 4'd15) begin
            running     <= 1'b0;
          end else begin
            idle_cycles <= idle_cycles + 4'd1;
          end
        end
      end

      // A stopped clock resets the ring side of the session, so the session
      // handshake runs again before the domain is ready.
      crossing_session u_session (
        .clk                  (clk),
        .rst_n                (rst_n && running),
        .peer_flag_async      (domain_flag[domain]),
        .busy                 (1'b0),
        .count_is_zero        (1'b1),
        .flag                 (domain_ring_flag[domain]),
        .up                   (session_up),
        .zero_count           (),
        .hold_peer_copy_clear (ack_copy_clear)
      );

      sync_bit u_acknowledge_sync (
        .clk      (clk),
        .clear    (ack_copy_clear),
        .async_in (domain_acknowledge[domain]),
        .sync_out (acknowledge_seen[domain])
      );

      assign ready[domain]          = session_up && running;
      assign domain_running[domain] = running;

      always_ff @(posedge clk) begin
        if (!rst_n)
          domain_request[domain] <= 1'b0;
        else if (node_state == EXECUTE && frame_domain == 4'(domain) && ready[domain])
          domain_request[domain] <= 1'b1;
        else if (!ready[domain] || acknowledge_seen[domain])
          domain_request[domain] <= 1'b0;
      end
    end else begin : g_absent
      assign ready[domain]            = 1'b0;
      assign acknowledge_seen[domain] = 1'b0;
      assign domain_running[domain]   = 1'b0;
      assign domain_request[domain]   = 1'b0;
      assign domain_ring_flag[domain] = 3'b000;
    end
  end

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------
  logic        target_ready;
  logic        target_acknowledge;
  logic [31:0] target_read_data;
  logic        target_error;
  logic [31:0] local_read_data;
  logic        local_error;

  always_comb begin
    target_ready       = 1'b0;
    target_acknowledge = 1'b0;
    target_read_data   = 32'd0;
    target_error       = 1'b0;
    for (int domain = 1; domain <= 3; domain++) begin
      if (DOMAIN_PRESENT[domain] && frame_domain == 4'(domain)) begin
        target_ready       = ready[domain];
        target_acknowledge = acknowledge_seen[domain];
        target_read_data   = domain_read_data[domain];
        target_error       = domain_error[domain];
      end
    end
  end

  // domain 0 registers
  always_comb begin
    local_read_data = 32'd0;
    local_error     = frame_write;
    case (frame_register)
      4'h0:    local_read_data = NODE_ID;
      4'h1:    local_read_data = {28'd0, ready, 1'b0};
      default: local_error     = 1'b1;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Access result
  // ---------------------------------------------------------------------------
  logic        finish;
  logic        finish_error;
  logic        finish_load;
  logic [31:0] finish_data;

  always_comb begin
    finish       = 1'b0;
    finish_error = 1'b1;
    finish_load  = 1'b0;
    finish_data  = local_read_data;
    case (node_state)
      EXECUTE: begin
        if (frame_domain == 4'd0) begin
          finish       = 1'b1;
          finish_error = local_error;
          finish_load  = !local_error && !frame_write;
        end else if (!target_ready) begin
          finish       = 1'b1;
        end
      end
      REQUEST: begin
        if (!target_ready) begin
          finish       = 1'b1;
        end
      end
      RELEASE: begin
        if (!target_ready || !target_acknowledge) begin
          finish       = 1'b1;
          finish_error = !target_ready || frame_error;
        end
      end
      default: ;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Node sequence
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_state <= RECEIVE;
      byte_count <= 3'd0;
    end else begin
      case (node_state)
        RECEIVE: begin
          if (!in_frame || (byte_count == 3'd0 && !frame_start)) begin
            byte_count <= 3'd0;
          end else if (byte_count == 3'd6) begin
            byte_count <= 3'd0;
            if (frame[47:40] == 8'd0)
              node_state <= EXECUTE;
            else
              node_state <= SEND;
          end else begin
            byte_count <= byte_count + 3'd1;
          end
        end
        EXECUTE: begin
          if (finish)
            node_state <= SEND;
          else
            node_state <= REQUEST;
        end
        REQUEST: begin
          if (finish)
            node_state <= SEND;
          else if (target_acknowledge)
            node_state <= RELEASE;
        end
        RELEASE: begin
          if (finish)
            node_state <= SEND;
        end
        SEND: begin
          if (byte_count == 3'd6) begin
            byte_count <= 3'd0;
            node_state <= RECEIVE;
          end else begin
            byte_count <= byte_count + 3'd1;
          end
        end
        default: node_state <= RECEIVE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Frame store
  // ---------------------------------------------------------------------------
  // The held frame is also the address, command and data that the domains
  // read, so it stays still from EXECUTE until SEND.
  always_ff @(posedge clk) begin
    if (node_state == RECEIVE && in_frame) begin
      frame <= {frame[47:0], in_data};
    end else if (node_state == SEND) begin
      frame <= {frame[47:0], 8'd0};
    end else if (finish) begin
      frame[47:46] <= {1'b1, finish_error};
      if (finish_load)
        frame[31:0] <= finish_data;
    end else if (node_state == REQUEST && target_acknowledge) begin
      // domain result, held here until the acknowledge falls
      frame[46] <= target_error;
      if (!frame_write && !target_error)
        frame[31:0] <= target_read_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_frame <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_frame <= (node_state == SEND);
      if (node_state == SEND)
        ring_out_data <= (byte_count == 3'd0) ? frame_hop - 8'd1 : frame_hop;
    end
  end

endmodule
