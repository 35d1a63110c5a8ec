// ============================================================================
// saponite.sv : link exchange top level
// ============================================================================

module saponite #(
  parameter int          SOURCE_QUEUE_DEPTH = 6,
  parameter logic [7:0]  BASE_REVISION      = 8'd1,
  parameter logic [7:0]  METAL_REVISION     = 8'd0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         phy0_rx_clk,
  input  logic         phy0_rx_rst_n,
  input  logic [63:0]  phy0_rx_data,
  input  logic         phy0_rx_valid,
  input  logic         phy0_rx_sop,
  input  logic         phy0_tx_clk,
  input  logic         phy0_tx_rst_n,
  output logic [63:0]  phy0_tx_data,
  output logic         phy0_tx_valid,
  output logic         phy0_tx_sop,

  input  logic         phy1_rx_clk,
  input  logic         phy1_rx_rst_n,
  input  logic [63:0]  phy1_rx_data,
  input  logic         phy1_rx_valid,
  input  logic         phy1_rx_sop,
  input  logic         phy1_tx_clk,
  input  logic         phy1_tx_rst_n,
  output logic [63:0]  phy1_tx_data,
  output logic         phy1_tx_valid,
  output logic         phy1_tx_sop,

  input  logic         phy2_rx_clk,
  input  logic         phy2_rx_rst_n,
  input  logic [63:0]  phy2_rx_data,
  input  logic         phy2_rx_valid,
  input  logic         phy2_rx_sop,
  input  logic         phy2_tx_clk,
  input  logic         phy2_tx_rst_n,
  output logic [63:0]  phy2_tx_data,
  output logic         phy2_tx_valid,
  output logic         phy2_tx_sop,

  input  logic         phy3_rx_clk,
  input  logic         phy3_rx_rst_n,
  input  logic [63:0]  phy3_rx_data,
  input  logic         phy3_rx_valid,
  input  logic         phy3_rx_sop,
  input  logic         phy3_tx_clk,
  input  logic         phy3_tx_rst_n,
  output logic [63:0]  phy3_tx_data,
  output logic         phy3_tx_valid,
  output logic         phy3_tx_sop,

  input  logic         phy4_rx_clk,
  input  logic         phy4_rx_rst_n,
  input  logic [63:0]  phy4_rx_data,
  input  logic         phy4_rx_valid,
  input  logic         phy4_rx_sop,
  input  logic         phy4_tx_clk,
  input  logic         phy4_tx_rst_n,
  output logic [63:0]  phy4_tx_data,
  output logic         phy4_tx_valid,
  output logic         phy4_tx_sop,

  input  logic         phy5_rx_clk,
  input  logic         phy5_rx_rst_n,
  input  logic [63:0]  phy5_rx_data,
  input  logic         phy5_rx_valid,
  input  logic         phy5_rx_sop,
  input  logic         phy5_tx_clk,
  input  logic         phy5_tx_rst_n,
  output logic [63:0]  phy5_tx_data,
  output logic         phy5_tx_valid,
  output logic         phy5_tx_sop,

  input  logic         phy6_rx_clk,
  input  logic         phy6_rx_rst_n,
  input  logic [63:0]  phy6_rx_data,
  input  logic         phy6_rx_valid,
  input  logic         phy6_rx_sop,
  input  logic         phy6_tx_clk,
  input  logic         phy6_tx_rst_n,
  output logic [63:0]  phy6_tx_data,
  output logic         phy6_tx_valid,
  output logic         phy6_tx_sop,

  input  logic         phy7_rx_clk,
  input  logic         phy7_rx_rst_n,
  input  logic [63:0]  phy7_rx_data,
  input  logic         phy7_rx_valid,
  input  logic         phy7_rx_sop,
  input  logic         phy7_tx_clk,
  input  logic         phy7_tx_rst_n,
  output logic [63:0]  phy7_tx_data,
  output logic         phy7_tx_valid,
  output logic         phy7_tx_sop,

  input  logic [63:0]  conv0_data,
  input  logic [15:0]  conv0_epoch,
  input  logic         conv0_valid,
  input  logic         conv0_last,
  output logic         conv0_ready,

  input  logic [63:0]  conv1_data,
  input  logic [15:0]  conv1_epoch,
  input  logic         conv1_valid,
  input  logic         conv1_last,
  output logic         conv1_ready,

  input  logic [63:0]  conv2_data,
  input  logic [15:0]  conv2_epoch,
  input  logic         conv2_valid,
  input  logic         conv2_last,
  output logic         conv2_ready,

  input  logic [63:0]  conv3_data,
  input  logic [15:0]  conv3_epoch,
  input  logic         conv3_valid,
  input  logic         conv3_last,
  output logic         conv3_ready,

  input  logic [63:0]  conv4_data,
  input  logic [15:0]  conv4_epoch,
  input  logic         conv4_valid,
  input  logic         conv4_last,
  output logic         conv4_ready,

  input  logic [63:0]  conv5_data,
  input  logic [15:0]  conv5_epoch,
  input  logic         conv5_valid,
  input  logic         conv5_last,
  output logic         conv5_ready,

  input  logic [63:0]  conv6_data,
  input  logic [15:0]  conv6_epoch,
  input  logic         conv6_valid,
  input  logic         conv6_last,
  output logic         conv6_ready,

  input  logic [63:0]  conv7_data,
  input  logic [15:0]  conv7_epoch,
  input  logic         conv7_valid,
  input  logic         conv7_last,
  output logic         conv7_ready,

  input  logic [63:0]  conv8_data,
  input  logic [15:0]  conv8_epoch,
  input  logic         conv8_valid,
  input  logic         conv8_last,
  output logic         conv8_ready,

  input  logic         time_tick,
  input  logic [15:0]  time_epoch,

  output logic         node_valid,
  output logic [15:0]  node_epoch,
  output logic [255:0] node_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [33:0]  scan_in,
  output logic [33:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_reset_n;
  logic ring_reset_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_reset_n)
  );

  // --------------------------------------------------------------------------
  // Convolver streams
  // --------------------------------------------------------------------------

  logic [8:0]       conv_valid;
  logic [8:0]       conv_ready;
  logic [8:0]       conv_last;
  logic [8:0][63:0] conv_data;
  logic [8:0][15:0] conv_epoch;

  assign conv_valid = {
    conv8_valid,
    conv7_valid,
    conv6_valid,
    conv5_valid,
    conv4_valid,
    conv3_valid,
    conv2_valid,
    conv1_valid,
    conv0_valid
  };

  assign conv_last = {
    conv8_last,
    conv7_last,
    conv6_last,
    conv5_last,
    conv4_last,
    conv3_last,
    conv2_last,
    conv1_last,
    conv0_last
  };

  assign conv_data = {
    conv8_data,
    conv7_data,
    conv6_data,
    conv5_data,
    conv4_data,
    conv3_data,
    conv2_data,
    conv1_data,
    conv0_data
  };

  assign conv_epoch = {
    conv8_epoch,
    conv7_epoch,
    conv6_epoch,
    conv5_epoch,
    conv4_epoch,
    conv3_epoch,
    conv2_epoch,
    conv1_epoch,
    conv0_epoch
  };

  assign {
    conv8_ready,
    conv7_ready,
    conv6_ready,
    conv5_ready,
    conv4_ready,
    conv3_ready,
    conv2_ready,
    conv1_ready,
    conv0_ready
  } = conv_ready;

  // --------------------------------------------------------------------------
  // Link ports
  // --------------------------------------------------------------------------

  logic [7:0]       rxw_valid;
  logic [7:0]       rxw_ready;
  logic [7:0][63:0] rxw_data;
  logic [7:0][15:0] rxw_epoch;
  logic [7:0][1:0]  rxw_pair;
  logic [7:0]       txw_valid;
  logic [7:0]       txw_ready;
  logic [7:0][63:0] txw_data;
  logic [7:0][15:0] txw_epoch;
  logic [7:0][1:0]  txw_pair;

  // Ring links, from the top node through ports 0 to 7
  logic [8:0][7:0]  ring_link_data;
  logic [8:0]       ring_link_frame;

  port_west u_port0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .phy_rx_clk     (phy0_rx_clk),
    .phy_rx_rst_n   (phy0_rx_rst_n),
    .phy_rx_data    (phy0_rx_data),
    .phy_rx_valid   (phy0_rx_valid),
    .phy_rx_sop     (phy0_rx_sop),
    .phy_tx_clk     (phy0_tx_clk),
    .phy_tx_rst_n   (phy0_tx_rst_n),
    .phy_tx_data    (phy0_tx_data),
    .phy_tx_valid   (phy0_tx_valid),
    .phy_tx_sop     (phy0_tx_sop),
    .rxw_valid      (rxw_valid[0]),
    .rxw_ready      (rxw_ready[0]),
    .rxw_data       (rxw_data[0]),
    .rxw_epoch      (rxw_epoch[0]),
    .rxw_pair       (rxw_pair[0]),
    .txw_valid      (txw_valid[0]),
    .txw_ready      (txw_ready[0]),
    .txw_data       (txw_data[0]),
    .txw_epoch      (txw_epoch[0]),
    .txw_pair       (txw_pair[0]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_link_data[0]),
    .ring_in_frame  (ring_link_frame[0]),
    .ring_out_data  (ring_link_data[1]),
    .ring_out_frame (ring_link_frame[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:2]),
    .scan_out       (scan_out[5:2])
  );

  port_west u_port1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .phy_rx_clk     (phy1_rx_clk),
    .phy_rx_rst_n   (phy1_rx_rst_n),
    .phy_rx_data    (phy1_rx_data),
    .phy_rx_valid   (phy1_rx_valid),
    .phy_rx_sop     (phy1_rx_sop),
    .phy_tx_clk     (phy1_tx_clk),
    .phy_tx_rst_n   (phy1_tx_rst_n),
    .phy_tx_data    (phy1_tx_data),
    .phy_tx_valid   (phy1_tx_valid),
    .phy_tx_sop     (phy1_tx_sop),
    .rxw_valid      (rxw_valid[1]),
    .rxw_ready      (rxw_ready[1]),
    .rxw_data       (rxw_data[1]),
    .rxw_epoch      (rxw_epoch[1]),
    .rxw_pair       (rxw_pair[1]),
    .txw_valid      (txw_valid[1]),
    .txw_ready      (txw_ready[1]),
    .txw_data       (txw_data[1]),
    .txw_epoch      (txw_epoch[1]),
    .txw_pair       (txw_pair[1]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_link_data[1]),
    .ring_in_frame  (ring_link_frame[1]),
    .ring_out_data  (ring_link_data[2]),
    .ring_out_frame (ring_link_frame[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[9:6]),
    .scan_out       (scan_out[9:6])
  );

  port_west u_port2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .phy_rx_clk     (phy2_rx_clk),
    .phy_rx_rst_n   (phy2_rx_rst_n),
    .phy_rx_data    (phy2_rx_data),
    .phy_rx_valid   (phy2_rx_valid),
    .phy_rx_sop     (phy2_rx_sop),
    .phy_tx_clk     (phy2_tx_clk),
    .phy_tx_rst_n   (phy2_tx_rst_n),
    .phy_tx_data    (phy2_tx_data),
    .phy_tx_valid   (phy2_tx_valid),
    .phy_tx_sop     (phy2_tx_sop),
    .rxw_valid      (rxw_valid[2]),
    .rxw_ready      (rxw_ready[2]),
    .rxw_data       (rxw_data[2]),
    .rxw_epoch      (rxw_epoch[2]),
    .rxw_pair       (rxw_pair[2]),
    .txw_valid      (txw_valid[2]),
    .txw_ready      (txw_ready[2]),
    .txw_data       (txw_data[2]),
    .txw_epoch      (txw_epoch[2]),
    .txw_pair       (txw_pair[2]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_link_data[2]),
    .ring_in_frame  (ring_link_frame[2]),
    .ring_out_data  (ring_link_data[3]),
    .ring_out_frame (ring_link_frame[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[13:10]),
    .scan_out       (scan_out[13:10])
  );

  port_west u_port3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .phy_rx_clk     (phy3_rx_clk),
    .phy_rx_rst_n   (phy3_rx_rst_n),
    .phy_rx_data    (phy3_rx_data),
    .phy_rx_valid   (phy3_rx_valid),
    .phy_rx_sop     (phy3_rx_sop),
    .phy_tx_clk     (phy3_tx_clk),
    .phy_tx_rst_n   (phy3_tx_rst_n),
    .phy_tx_data    (phy3_tx_data),
    .phy_tx_valid   (phy3_tx_valid),
    .phy_tx_sop     (phy3_tx_sop),
    .rxw_valid      (rxw_valid[3]),
    .rxw_ready      (rxw_ready[3]),
    .rxw_data       (rxw_data[3]),
    .rxw_epoch      (rxw_epoch[3]),
    .rxw_pair       (rxw_pair[3]),
    .txw_valid      (txw_valid[3]),
    .txw_ready      (txw_ready[3]),
    .txw_data       (txw_data[3]),
    .txw_epoch      (txw_epoch[3]),
    .txw_pair       (txw_pair[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_link_data[3]),
    .ring_in_frame  (ring_link_frame[3]),
    .ring_out_data  (ring_link_data[4]),
    .ring_out_frame (ring_link_frame[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[17:14]),
    .scan_out       (scan_out[17:14])
  );

  port_south u_port4 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .phy_rx_clk     (phy4_rx_clk),
    .phy_rx_rst_n   (phy4_rx_rst_n),
    .phy_rx_data    (phy4_rx_data),
    .phy_rx_valid   (phy4_rx_valid),
    .phy_rx_sop     (phy4_rx_sop),
    .phy_tx_clk     (phy4_tx_clk),
    .phy_tx_rst_n   (phy4_tx_rst_n),
    .phy_tx_data    (phy4_tx_data),
    .phy_tx_valid   (phy4_tx_valid),
    .phy_tx_sop     (phy4_tx_sop),
    .rxw_valid      (rxw_valid[4]),
    .rxw_ready      (rxw_ready[4]),
    .rxw_data       (rxw_data[4]),
    .rxw_epoch      (rxw_epoch[4]),
    .rxw_pair       (rxw_pair[4]),
    .txw_valid      (txw_valid[4]),
    .txw_ready      (txw_ready[4]),
    .txw_data       (txw_data[4]),
    .txw_epoch      (txw_epoch[4]),
    .txw_pair       (txw_pair[4]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_link_data[4]),
    .ring_in_frame  (ring_link_frame[4]),
    .ring_out_data  (ring_link_data[5]),
    .ring_out_frame (ring_link_frame[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[21:18]),
    .scan_out       (scan_out[21:18])
  );

  port_south u_port5 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .phy_rx_clk     (phy5_rx_clk),
    .phy_rx_rst_n   (phy5_rx_rst_n),
    .phy_rx_data    (phy5_rx_data),
    .phy_rx_valid   (phy5_rx_valid),
    .phy_rx_sop     (phy5_rx_sop),
    .phy_tx_clk     (phy5_tx_clk),
    .phy_tx_rst_n   (phy5_tx_rst_n),
    .phy_tx_data    (phy5_tx_data),
    .phy_tx_valid   (phy5_tx_valid),
    .phy_tx_sop     (phy5_tx_sop),
    .rxw_valid      (rxw_valid[5]),
    .rxw_ready      (rxw_ready[5]),
    .rxw_data       (rxw_data[5]),
    .rxw_epoch      (rxw_epoch[5]),
    .rxw_pair       (rxw_pair[5]),
    .txw_valid      (txw_valid[5]),
    .txw_ready      (txw_ready[5]),
    .txw_data       (txw_data[5]),
    .txw_epoch      (txw_epoch[5]),
    .txw_pair       (txw_pair[5]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_link_data[5]),
    .ring_in_frame  (ring_link_frame[5]),
    .ring_out_data  (ring_link_data[6]),
    .ring_out_frame (ring_link_frame[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[25:22]),
    .scan_out       (scan_out[25:22])
  );

  port_south u_port6 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .phy_rx_clk     (phy6_rx_clk),
    .phy_rx_rst_n   (phy6_rx_rst_n),
    .phy_rx_data    (phy6_rx_data),
    .phy_rx_valid   (phy6_rx_valid),
    .phy_rx_sop     (phy6_rx_sop),
    .phy_tx_clk     (phy6_tx_clk),
    .phy_tx_rst_n   (phy6_tx_rst_n),
    .phy_tx_data    (phy6_tx_data),
    .phy_tx_valid   (phy6_tx_valid),
    .phy_tx_sop     (phy6_tx_sop),
    .rxw_valid      (rxw_valid[6]),
    .rxw_ready      (rxw_ready[6]),
    .rxw_data       (rxw_data[6]),
    .rxw_epoch      (rxw_epoch[6]),
    .rxw_pair       (rxw_pair[6]),
    .txw_valid      (txw_valid[6]),
    .txw_ready      (txw_ready[6]),
    .txw_data       (txw_data[6]),
    .txw_epoch      (txw_epoch[6]),
    .txw_pair       (txw_pair[6]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_link_data[6]),
    .ring_in_frame  (ring_link_frame[6]),
    .ring_out_data  (ring_link_data[7]),
    .ring_out_frame (ring_link_frame[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[29:26]),
    .scan_out       (scan_out[29:26])
  );

  port_south u_port7 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .phy_rx_clk     (phy7_rx_clk),
    .phy_rx_rst_n   (phy7_rx_rst_n),
    .phy_rx_data    (phy7_rx_data),
    .phy_rx_valid   (phy7_rx_valid),
    .phy_rx_sop     (phy7_rx_sop),
    .phy_tx_clk     (phy7_tx_clk),
    .phy_tx_rst_n   (phy7_tx_rst_n),
    .phy_tx_data    (phy7_tx_data),
    .phy_tx_valid   (phy7_tx_valid),
    .phy_tx_sop     (phy7_tx_sop),
    .rxw_valid      (rxw_valid[7]),
    .rxw_ready      (rxw_ready[7]),
    .rxw_data       (rxw_data[7]),
    .rxw_epoch      (rxw_epoch[7]),
    .rxw_pair       (rxw_pair[7]),
    .txw_valid      (txw_valid[7]),
    .txw_ready      (txw_ready[7]),
    .txw_data       (txw_data[7]),
    .txw_epoch      (txw_epoch[7]),
    .txw_pair       (txw_pair[7]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_link_data[7]),
    .ring_in_frame  (ring_link_frame[7]),
    .ring_out_data  (ring_link_data[8]),
    .ring_out_frame (ring_link_frame[8]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[33:30]),
    .scan_out       (scan_out[33:30])
  );

  // --------------------------------------------------------------------------
  // Spine registers (cycles 0 and 1)
  // --------------------------------------------------------------------------

  // Only after the sweep and the first tick may any stream be ready
  logic             window_open;

  logic [8:0]       transport_valid;
  logic [8:0][63:0] transport_data;
  logic [8:0][15:0] transport_epoch;
  logic [8:0][1:0]  transport_pair;
  logic [8:0]       credit_return;

  for (genvar n = 0; n < 8; n++) begin : g_spine
    port_spine #(
      .QUEUE_DEPTH (SOURCE_QUEUE_DEPTH)
    ) u_spine (
      .clk             (core_clk),
      .rst_n           (core_reset_n),
      .test_mode       (test_mode),
      .enable          (window_open),
      .rxw_valid       (rxw_valid[n]),
      .rxw_ready       (rxw_ready[n]),
      .rxw_data        (rxw_data[n]),
      .rxw_epoch       (rxw_epoch[n]),
      .rxw_pair        (rxw_pair[n]),
      .credit_return   (credit_return[n]),
      .transport_valid (transport_valid[n]),
      .transport_data  (transport_data[n]),
      .transport_epoch (transport_epoch[n]),
      .transport_pair  (transport_pair[n]),
      .conv_valid      (conv_valid[n]),
      .conv_ready      (conv_ready[n]),
      .conv_data       (conv_data[n]),
      .conv_epoch      (conv_epoch[n]),
      .conv_last       (conv_last[n]),
      .txw_valid       (txw_valid[n]),
      .txw_ready       (txw_ready[n]),
      .txw_data        (txw_data[n]),
      .txw_epoch       (txw_epoch[n]),
      .txw_pair        (txw_pair[n])
    );
  end

  local_stream #(
    .QUEUE_DEPTH (SOURCE_QUEUE_DEPTH)
  ) u_local_stream (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .enable          (window_open),
    .conv_valid      (conv_valid[8]),
    .conv_ready      (conv_ready[8]),
    .conv_data       (conv_data[8]),
    .conv_epoch      (conv_epoch[8]),
    .conv_last       (conv_last[8]),
    .credit_return   (credit_return[8]),
    .transport_valid (transport_valid[8]),
    .transport_data  (transport_data[8]),
    .transport_epoch (transport_epoch[8]),
    .transport_pair  (transport_pair[8])
  );

  // --------------------------------------------------------------------------
  // Source queues at the corner (cycle 2)
  // --------------------------------------------------------------------------

  logic [8:0]       head_valid;
  logic [8:0][63:0] head_data;
  logic [8:0][15:0] head_epoch;
  logic [8:0][7:0]  head_bank;
  logic [8:0]       head_pop;
  logic [7:0][8:0]  bank_request;
  logic [7:0][8:0]  bank_grant;

  for (genvar s = 0; s < 9; s++) begin : g_queue
    source_queue #(
      .DEPTH (SOURCE_QUEUE_DEPTH)
    ) u_queue (
      .clk           (core_clk),
      .rst_n         (core_reset_n),
      .test_mode     (test_mode),
      .push_valid    (transport_valid[s]),
      .push_data     (transport_data[s]),
      .push_epoch    (transport_epoch[s]),
      .push_pair     (transport_pair[s]),
      .head_valid    (head_valid[s]),
      .head_data     (head_data[s]),
      .head_epoch    (head_epoch[s]),
      .head_bank     (head_bank[s]),
      .pop           (head_pop[s]),
      .credit_return (credit_return[s])
    );
  end

  // Each head requests exactly one bank, so at most one bank grants it
  always_comb begin
    head_pop = '0;
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < 9; s++) begin
        bank_request[b][s] = head_valid[s] & head_bank[s][b];
      end
      head_pop = head_pop | bank_grant[b];
    end
  end

  // Issue registers (cycle 3): each source's head of the cycle before, which
  // the bank that granted it selects by its registered grant
  logic [8:0][63:0] issue_data;
  logic [8:0][15:0] issue_epoch;

  always_ff @(posedge core_clk) begin
    issue_data  <= head_data;
    issue_epoch <= head_epoch;
  end

  // --------------------------------------------------------------------------
  // Accumulator banks (cycles 3 to 5)
  // --------------------------------------------------------------------------

  logic [7:0]       clear_request;
  logic [6:0]       clear_row;
  logic [15:0]      window_pointer;
  logic [7:0][63:0] row_value;
  logic [7:0]       late_drop;
  logic [7:0]       early_drop;

  accumulator_bank u_bank0 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .request        (bank_request[0]),
    .source_data    (issue_data),
    .source_epoch   (issue_epoch),
    .grant          (bank_grant[0]),
    .clear_request  (clear_request[0]),
    .clear_row      (clear_row),
    .row_value      (row_value[0]),
    .window_pointer (window_pointer),
    .late_drop      (late_drop[0]),
    .early_drop     (early_drop[0])
  );

  accumulator_bank u_bank1 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .request        (bank_request[1]),
    .source_data    (issue_data),
    .source_epoch   (issue_epoch),
    .grant          (bank_grant[1]),
    .clear_request  (clear_request[1]),
    .clear_row      (clear_row),
    .row_value      (row_value[1]),
    .window_pointer (window_pointer),
    .late_drop      (late_drop[1]),
    .early_drop     (early_drop[1])
  );

  accumulator_bank u_bank2 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .request        (bank_request[2]),
    .source_data    (issue_data),
    .source_epoch   (issue_epoch),
    .grant          (bank_grant[2]),
    .clear_request  (clear_request[2]),
    .clear_row      (clear_row),
    .row_value      (row_value[2]),
    .window_pointer (window_pointer),
    .late_drop      (late_drop[2]),
    .early_drop     (early_drop[2])
  );

  accumulator_bank u_bank3 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .request        (bank_request[3]),
    .source_data    (issue_data),
    .source_epoch   (issue_epoch),
    .grant          (bank_grant[3]),
    .clear_request  (clear_request[3]),
    .clear_row      (clear_row),
    .row_value      (row_value[3]),
    .window_pointer (window_pointer),
    .late_drop      (late_drop[3]),
    .early_drop     (early_drop[3])
  );

  accumulator_bank u_bank4 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .request        (bank_request[4]),
    .source_data    (issue_data),
    .source_epoch   (issue_epoch),
    .grant          (bank_grant[4]),
    .clear_request  (clear_request[4]),
    .clear_row      (clear_row),
    .row_value      (row_value[4]),
    .window_pointer (window_pointer),
    .late_drop      (late_drop[4]),
    .early_drop     (early_drop[4])
  );

  accumulator_bank u_bank5 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .request        (bank_request[5]),
    .source_data    (issue_data),
    .source_epoch   (issue_epoch),
    .grant          (bank_grant[5]),
    .clear_request  (clear_request[5]),
    .clear_row      (clear_row),
    .row_value      (row_value[5]),
    .window_pointer (window_pointer),
    .late_drop      (late_drop[5]),
    .early_drop     (early_drop[5])
  );

  accumulator_bank u_bank6 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .request        (bank_request[6]),
    .source_data    (issue_data),
    .source_epoch   (issue_epoch),
    .grant          (bank_grant[6]),
    .clear_request  (clear_request[6]),
    .clear_row      (clear_row),
    .row_value      (row_value[6]),
    .window_pointer (window_pointer),
    .late_drop      (late_drop[6]),
    .early_drop     (early_drop[6])
  );

  accumulator_bank u_bank7 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .request        (bank_request[7]),
    .source_data    (issue_data),
    .source_epoch   (issue_epoch),
    .grant          (bank_grant[7]),
    .clear_request  (clear_request[7]),
    .clear_row      (clear_row),
    .row_value      (row_value[7]),
    .window_pointer (window_pointer),
    .late_drop      (late_drop[7]),
    .early_drop     (early_drop[7])
  );

  // --------------------------------------------------------------------------
  // Playout
  // --------------------------------------------------------------------------

  logic [7:0]       latency;
  logic [7:0][7:0]  node_delay;
  logic             clear_issued;
  logic             clear_played;
  logic [15:0]      play_pointer;
  logic             sweep_done;
  logic             sweep_write;
  logic [7:0]       sweep_address;

  playout_sequencer u_playout (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .time_tick      (time_tick),
    .time_epoch     (time_epoch),
    .latency        (latency),
    .clear_request  (clear_request),
    .clear_row      (clear_row),
    .clear_issued   (clear_issued),
    .clear_played   (clear_played),
    .play_pointer   (play_pointer),
    .window_pointer (window_pointer),
    .window_open    (window_open),
    .sweep_done     (sweep_done),
    .sweep_write    (sweep_write),
    .sweep_address  (sweep_address)
  );

  // The window pointer moves exactly when a playout clear enters stage 3,
  // to the clear's epoch, once the first tick after the sweep has set it
  logic [7:0]  clear_select;
  logic [7:0]  clear_stage3;
  logic [6:0]  row_select;
  logic [6:0]  row_stage3;
  logic [15:0] pointer_before;
  logic [1:0]  open_cycles;

  always_ff @(posedge core_clk) begin
    clear_select   <= clear_request;
    clear_stage3   <= clear_select;
    row_select     <= clear_row;
    row_stage3     <= row_select;
    pointer_before <= window_pointer;
    if (!core_reset_n || !window_open)
      open_cycles <= 2'd0;
    else if (open_cycles != 2'd3)
      open_cycles <= open_cycles + 2'd1;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset_n && open_cycles == 2'd3) begin
      assert ((window_pointer != pointer_before) == (clear_stage3 != 8'h00));
      if (clear_stage3 != 8'h00) begin
        assert (clear_stage3 == (window_pointer[0] ? 8'hf0 : 8'h0f));
        assert (row_stage3 == window_pointer[7:1]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Delay lines and node outputs
  // --------------------------------------------------------------------------

  logic             line_enable;
  logic             line_write;
  logic [3:0][7:0]  line_address;
  logic [3:0][63:0] line_write_data;
  logic [3:0][63:0] line_read_data;

  delay_line_control u_delay_control (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .sweep_write     (sweep_write),
    .sweep_address   (sweep_address),
    .clear_issued    (clear_issued),
    .clear_played    (clear_played),
    .play_pointer    (play_pointer),
    .row_value       (row_value),
    .node_delay      (node_delay),
    .line_enable     (line_enable),
    .line_write      (line_write),
    .line_address    (line_address),
    .line_write_data (line_write_data),
    .line_read_data  (line_read_data),
    .node_valid      (node_valid),
    .node_epoch      (node_epoch),
    .node_data       (node_data)
  );

  delay_line_ram u_delay0 (
    .clk          (core_clk),
    .enable       (line_enable),
    .write_enable (line_write),
    .address      (line_address[0]),
    .write_data   (line_write_data[0]),
    .read_data    (line_read_data[0])
  );

  delay_line_ram u_delay1 (
    .clk          (core_clk),
    .enable       (line_enable),
    .write_enable (line_write),
    .address      (line_address[1]),
    .write_data   (line_write_data[1]),
    .read_data    (line_read_data[1])
  );

  delay_line_ram u_delay2 (
    .clk          (core_clk),
    .enable       (line_enable),
    .write_enable (line_write),
    .address      (line_address[2]),
    .write_data   (line_write_data[2]),
    .read_data    (line_read_data[2])
  );

  delay_line_ram u_delay3 (
    .clk          (core_clk),
    .enable       (line_enable),
    .write_enable (line_write),
    .address      (line_address[3]),
    .write_data   (line_write_data[3]),
    .read_data    (line_read_data[3])
  );

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  logic [3:1]            domain_request;
  logic [3:1]            domain_running;
  logic [3:1][2:0]       domain_ring_flag;
  logic                  core_request;
  logic                  core_running;
  logic [2:0]            core_ring_flag;
  logic [3:0]            core_register;
  logic                  core_write;
  logic [31:0]           core_write_data;
  logic                  core_acknowledge;
  logic [2:0]            core_flag;
  logic                  core_activity;
  logic [31:0]           core_read_data;
  logic                  core_error;

  logic                  reg_strobe;
  logic                  reg_write;
  logic [3:0]            reg_address;
  logic [31:0]           reg_write_data;
  logic [31:0]           reg_read_data;
  logic                  reg_error;

  // The top's node has the core domain only
  ring_node #(
    .NODE_ID        (32'h534c_0000),
    .DOMAIN_PRESENT (3'b100)
  ) u_ring_node (
    .clk                (ring_clk),
    .rst_n              (ring_reset_n),
    .ring_in_data       (ring_in_data),
    .ring_in_frame      (ring_in_frame),
    .ring_out_data      (ring_link_data[0]),
    .ring_out_frame     (ring_link_frame[0]),
    .domain_request     (domain_request),
    .domain_running     (domain_running),
    .domain_ring_flag   (domain_ring_flag),
    .domain_register    (core_register),
    .domain_write       (core_write),
    .domain_write_data  (core_write_data),
    .domain_acknowledge ({core_acknowledge, 2'b00}),
    .domain_flag        ({core_flag, 6'b000000}),
    .domain_activity    ({core_activity, 2'b00}),
    .domain_read_data   ({core_read_data, 64'd0}),
    .domain_error       ({core_error, 2'b00})
  );

  assign core_request   = domain_request[3];
  assign core_running   = domain_running[3];
  assign core_ring_flag = domain_ring_flag[3];

  ring_agent u_core_agent (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .ring_request    (core_request),
    .ring_running    (core_running),
    .ring_flag       (core_ring_flag),
    .ring_register   (core_register),
    .ring_write      (core_write),
    .ring_write_data (core_write_data),
    .acknowledge     (core_acknowledge),
    .flag            (core_flag),
    .activity        (core_activity),
    .read_data       (core_read_data),
    .error           (core_error),
    .reg_strobe      (reg_strobe),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_read_data   (reg_read_data),
    .reg_error       (reg_error)
  );

  core_registers #(
    .BASE_REVISION  (BASE_REVISION),
    .METAL_REVISION (METAL_REVISION)
  ) u_core_registers (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .reg_strobe     (reg_strobe),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error),
    .latency        (latency),
    .node_delay     (node_delay),
    .late_drop      (late_drop),
    .early_drop     (early_drop),
    .clear_issued   (clear_issued),
    .clear_played   (clear_played),
    .sweep_done     (sweep_done),
    .window_open    (window_open),
    .play_pointer   (play_pointer)
  );

  // Return stage from port 7 to ring_out_
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_data  <= 8'd0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data  <= ring_link_data[8];
      ring_out_frame <= ring_link_frame[8];
    end
  end

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains 0 and 1 (top core and ring) are stitched after placement
  assign scan_out[1:0] = 2'b00;

endmodule
