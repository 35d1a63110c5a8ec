// ============================================================================
// port_west.sv : link port partition, west edge
// ============================================================================

module port_west (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        phy_rx_clk,
  input  logic        phy_rx_rst_n,
  input  logic [63:0] phy_rx_data,
  input  logic        phy_rx_valid,
  input  logic        phy_rx_sop,

  input  logic        phy_tx_clk,
  input  logic        phy_tx_rst_n,
  output logic [63:0] phy_tx_data,
  output logic        phy_tx_valid,
  output logic        phy_tx_sop,

  output logic        rxw_valid,
  input  logic        rxw_ready,
  output logic [63:0] rxw_data,
  output logic [15:0] rxw_epoch,
  output logic [1:0]  rxw_pair,

  input  logic        txw_valid,
  output logic        txw_ready,
  input  logic [63:0] txw_data,
  input  logic [15:0] txw_epoch,
  input  logic [1:0]  txw_pair,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  link_port u_link_port (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .phy_rx_clk     (phy_rx_clk),
    .phy_rx_rst_n   (phy_rx_rst_n),
    .phy_rx_data    (phy_rx_data),
    .phy_rx_valid   (phy_rx_valid),
    .phy_rx_sop     (phy_rx_sop),
    .phy_tx_clk     (phy_tx_clk),
    .phy_tx_rst_n   (phy_tx_rst_n),
    .phy_tx_data    (phy_tx_data),
    .phy_tx_valid   (phy_tx_valid),
    .phy_tx_sop     (phy_tx_sop),
    .rxw_valid      (rxw_valid),
    .rxw_ready      (rxw_ready),
    .rxw_data       (rxw_data),
    .rxw_epoch      (rxw_epoch),
    .rxw_pair       (rxw_pair),
    .txw_valid      (txw_valid),
    .txw_ready      (txw_ready),
    .txw_data       (txw_data),
    .txw_epoch      (txw_epoch),
    .txw_pair       (txw_pair),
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

endmodule
