// ============================================================================
// local_stream.sv : local convolver stream into the crossbar
// ============================================================================

module local_stream #(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        enable,

  input  logic        conv_valid,
  output logic        conv_ready,
  input  logic [63:0] conv_data,
  input  logic [15:0] conv_epoch,
  input  logic        conv_last,

  input  logic        credit_return,
  output logic        transport_valid,
  output logic [63:0] transport_data,
  output logic [15:0] transport_epoch,
  output logic [1:0]  transport_pair
);

  logic        stream_valid;
  logic [63:0] stream_data;
  logic [15:0] stream_epoch;
  logic        stream_last;
  logic        stream_take;
  logic [1:0]  stream_pair;

  skid_pair #(
    .WIDTH (81)
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (enable),
    .in_valid  (conv_valid),
    .in_ready  (conv_ready),
    .in_data   ({conv_data, conv_epoch, conv_last}),
    .out_valid (stream_valid),
    .out_data  ({stream_data, stream_epoch, stream_last}),
    .out_take  (stream_take)
  );

  pair_counter u_pair (
    .clk     (clk),
    .rst_n   (rst_n),
    .advance (stream_take),
    .epoch   (stream_epoch),
    .last    (stream_last),
    .pair    (stream_pair)
  );

  source_feed #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_feed (
    .clk             (clk),
    .rst_n           (rst_n),
    .word_valid      (stream_valid),
    .word_data       (stream_data),
    .word_epoch      (stream_epoch),
    .word_pair       (stream_pair),
    .word_take       (stream_take),
    .credit_return   (credit_return),
    .transport_valid (transport_valid),
    .transport_data  (transport_data),
    .transport_epoch (transport_epoch),
    .transport_pair  (transport_pair)
  );

endmodule
