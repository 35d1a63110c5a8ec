// ============================================================================
// port_spine.sv : spine registers between one port and the corner
// ============================================================================

module port_spine #(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        enable,

  // Received words from the port
  input  logic        rxw_valid,
  output logic        rxw_ready,
  input  logic [63:0] rxw_data,
  input  logic [15:0] rxw_epoch,
  input  logic [1:0]  rxw_pair,

  // Towards the source queue
  input  logic        credit_return,
  output logic        transport_valid,
  output logic [63:0] transport_data,
  output logic [15:0] transport_epoch,
  output logic [1:0]  transport_pair,

  // Peer stream from the convolver
  input  logic        conv_valid,
  output logic        conv_ready,
  input  logic [63:0] conv_data,
  input  logic [15:0] conv_epoch,
  input  logic        conv_last,

  // Words to transmit, to the port
  output logic        txw_valid,
  input  logic        txw_ready,
  output logic [63:0] txw_data,
  output logic [15:0] txw_epoch,
  output logic [1:0]  txw_pair
);

  // --------------------------------------------------------------------------
  // Receive path (cycles 0 and 1)
  // --------------------------------------------------------------------------

  logic        received_valid;
  logic [63:0] received_data;
  logic [15:0] received_epoch;
  logic [1:0]  received_pair;
  logic        received_take;

  skid_pair #(
    .WIDTH (82)
  ) u_receive_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (enable),
    .in_valid  (rxw_valid),
    .in_ready  (rxw_ready),
    .in_data   ({rxw_data, rxw_epoch, rxw_pair}),
    .out_valid (received_valid),
    .out_data  ({received_data, received_epoch, received_pair}),
    .out_take  (received_take)
  );

  source_feed #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_receive_feed (
    .clk             (clk),
    .rst_n           (rst_n),
    .word_valid      (received_valid),
    .word_data       (received_data),
    .word_epoch      (received_epoch),
    .word_pair       (received_pair),
    .word_take       (received_take),
    .credit_return   (credit_return),
    .transport_valid (transport_valid),
    .transport_data  (transport_data),
    .transport_epoch (transport_epoch),
    .transport_pair  (transport_pair)
  );

  // --------------------------------------------------------------------------
  // Transmit path
  // --------------------------------------------------------------------------

  peer_stream u_transmit_stream (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .enable     (enable),
    .conv_valid (conv_valid),
    .conv_ready (conv_ready),
    .conv_data  (conv_data),
    .conv_epoch (conv_epoch),
    .conv_last  (conv_last),
    .txw_valid  (txw_valid),
    .txw_ready  (txw_ready),
    .txw_data   (txw_data),
    .txw_epoch  (txw_epoch),
    .txw_pair   (txw_pair)
  );

endmodule
