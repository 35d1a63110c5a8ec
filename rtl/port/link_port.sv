// ============================================================================
// link_port.sv : one PHY link, receive and transmit
// ============================================================================

module link_port #(
  parameter int RX_FIFO_DEPTH = 24
) (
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

  localparam int TX_FIFO_DEPTH  = 16;
  localparam int RX_SLOTS       = RX_FIFO_DEPTH / 8;
  localparam int TX_SLOTS       = TX_FIFO_DEPTH / 8;
  localparam int RX_COUNT_WIDTH = $clog2(RX_SLOTS + 1);
  localparam int TX_COUNT_WIDTH = $clog2(TX_SLOTS + 1);

  // Domain numbers of the register ring
  localparam int RECEIVE  = 1;
  localparam int TRANSMIT = 2;
  localparam int CORE     = 3;

  // Chains are stitched after placement
  assign scan_out = 4'b0000;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_reset_n;
  logic receive_reset_n;
  logic transmit_reset_n;
  logic ring_reset_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_receive_reset (
    .clk       (phy_rx_clk),
    .rst_n_in  (phy_rx_rst_n),
    .rst_n_out (receive_reset_n)
  );

  reset_sync u_transmit_reset (
    .clk       (phy_tx_clk),
    .rst_n_in  (phy_tx_rst_n),
    .rst_n_out (transmit_reset_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------
  logic [3:1]       domain_request;
  logic [3:1]       domain_running;
  logic [3:1][2:0]  domain_ring_flag;
  logic [3:0]       domain_register;
  logic             domain_write;
  logic [31:0]      domain_write_data;
  logic [3:1]       domain_acknowledge;
  logic [3:1][2:0]  domain_flag;
  logic [3:1]       domain_activity;
  logic [3:1][31:0] domain_read_data;
  logic [3:1]       domain_error;

  logic [3:1]       reg_strobe;
  logic [3:1]       reg_write;
  logic [3:1][3:0]  reg_address;
  logic [3:1][31:0] reg_write_data;
  logic [3:1][31:0] reg_read_data;
  logic [3:1]       reg_error;

  ring_node #(
    .NODE_ID        (32'h534C_0001),
    .DOMAIN_PRESENT (3'b111)
  ) u_ring_node (
    .clk                (ring_clk),
    .rst_n              (ring_reset_n),
    .ring_in_data       (ring_in_data),
    .ring_in_frame      (ring_in_frame),
    .ring_out_data      (ring_out_data),
    .ring_out_frame     (ring_out_frame),
    .domain_request     (domain_request),
    .domain_running     (domain_running),
    .domain_ring_flag   (domain_ring_flag),
    .domain_register    (domain_register),
    .domain_write       (domain_write),
    .domain_write_data  (domain_write_data),
    .domain_acknowledge (domain_acknowledge),
    .domain_flag        (domain_flag),
    .domain_activity    (domain_activity),
    .domain_read_data   (domain_read_data),
    .domain_error       (domain_error)
  );

  logic [3:1] domain_clk;
  logic [3:1] domain_reset_n;

  assign domain_clk     = {core_clk, phy_tx_clk, phy_rx_clk};
  assign domain_reset_n = {core_reset_n, transmit_reset_n, receive_reset_n};

  for (genvar domain = 1; domain <= 3; domain++) begin : g_agent
    ring_agent u_agent (
      .clk             (domain_clk[domain]),
      .rst_n           (domain_reset_n[domain]),
      .ring_request    (domain_request[domain]),
      .ring_running    (domain_running[domain]),
      .ring_flag       (domain_ring_flag[domain]),
      .ring_register   (domain_register),
      .ring_write      (domain_write),
      .ring_write_data (domain_write_data),
      .acknowledge     (domain_acknowledge[domain]),
      .flag            (domain_flag[domain]),
      .activity        (domain_activity[domain]),
      .read_data       (domain_read_data[domain]),
      .error           (domain_error[domain]),
      .reg_strobe      (reg_strobe[domain]),
      .reg_write       (reg_write[domain]),
      .reg_address     (reg_address[domain]),
      .reg_write_data  (reg_write_data[domain]),
      .reg_read_data   (reg_read_data[domain]),
      .reg_error       (reg_error[domain])
    );
  end

  // ---------------------------------------------------------------------------
  // Receive
  // ---------------------------------------------------------------------------
  logic [RX_FIFO_DEPTH-1:0]         rx_write_entry;
  logic [81:0]                      rx_write_data;
  logic [$clog2(RX_FIFO_DEPTH)-1:0] rx_read_address;
  logic [81:0]                      rx_read_data;
  logic [2:0]                       rx_receive_flag;
  logic [2:0]                       rx_core_flag;
  logic [RX_COUNT_WIDTH-1:0]        rx_commit_count;
  logic [RX_COUNT_WIDTH-1:0]        rx_read_count;

  rx_receive #(
    .RX_FIFO_DEPTH (RX_FIFO_DEPTH)
  ) u_rx_receive (
    .clk              (phy_rx_clk),
    .rst_n            (receive_reset_n),
    .phy_rx_data      (phy_rx_data),
    .phy_rx_valid     (phy_rx_valid),
    .phy_rx_sop       (phy_rx_sop),
    .fifo_write_entry (rx_write_entry),
    .fifo_write_data  (rx_write_data),
    .core_flag_async  (rx_core_flag),
    .read_count_async (rx_read_count),
    .flag             (rx_receive_flag),
    .commit_count     (rx_commit_count),
    .reg_strobe       (reg_strobe[RECEIVE]),
    .reg_write        (reg_write[RECEIVE]),
    .reg_address      (reg_address[RECEIVE]),
    .reg_write_data   (reg_write_data[RECEIVE]),
    .reg_read_data    (reg_read_data[RECEIVE]),
    .reg_error        (reg_error[RECEIVE])
  );

  fifo_storage #(
    .DEPTH (RX_FIFO_DEPTH),
    .WIDTH (82)
  ) u_rx_fifo (
    .write_clk    (phy_rx_clk),
    .test_mode    (test_mode),
    .write_entry  (rx_write_entry),
    .write_data   (rx_write_data),
    .read_address (rx_read_address),
    .read_data    (rx_read_data)
  );

  rx_deliver #(
    .RX_FIFO_DEPTH (RX_FIFO_DEPTH)
  ) u_rx_deliver (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .fifo_read_address  (rx_read_address),
    .fifo_read_data     (rx_read_data),
    .receive_flag_async (rx_receive_flag),
    .commit_count_async (rx_commit_count),
    .flag               (rx_core_flag),
    .read_count         (rx_read_count),
    .rxw_valid          (rxw_valid),
    .rxw_ready          (rxw_ready),
    .rxw_data           (rxw_data),
    .rxw_epoch          (rxw_epoch),
    .rxw_pair           (rxw_pair)
  );

  // ---------------------------------------------------------------------------
  // Transmit
  // ---------------------------------------------------------------------------
  logic [TX_FIFO_DEPTH-1:0]         tx_write_entry;
  logic [63:0]                      tx_write_data;
  logic [$clog2(TX_FIFO_DEPTH)-1:0] tx_read_address;
  logic [63:0]                      tx_read_data;
  logic [TX_SLOTS-1:0][14:0]        tx_slot_epoch;
  logic [2:0]                       tx_core_flag;
  logic [2:0]                       tx_transmit_flag;
  logic [TX_COUNT_WIDTH-1:0]        tx_group_count;
  logic [TX_COUNT_WIDTH-1:0]        tx_read_count;

  tx_group #(
    .TX_FIFO_DEPTH (TX_FIFO_DEPTH)
  ) u_tx_group (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .txw_valid           (txw_valid),
    .txw_ready           (txw_ready),
    .txw_data            (txw_data),
    .txw_epoch           (txw_epoch),
    .txw_pair            (txw_pair),
    .fifo_write_entry    (tx_write_entry),
    .fifo_write_data     (tx_write_data),
    .slot_epoch          (tx_slot_epoch),
    .transmit_flag_async (tx_transmit_flag),
    .read_count_async    (tx_read_count),
    .flag                (tx_core_flag),
    .group_count         (tx_group_count),
    .reg_strobe          (reg_strobe[CORE]),
    .reg_write           (reg_write[CORE]),
    .reg_address         (reg_address[CORE]),
    .reg_write_data      (reg_write_data[CORE]),
    .reg_read_data       (reg_read_data[CORE]),
    .reg_error           (reg_error[CORE])
  );

  fifo_storage #(
    .DEPTH (TX_FIFO_DEPTH),
    .WIDTH (64)
  ) u_tx_fifo (
    .write_clk    (core_clk),
    .test_mode    (test_mode),
    .write_entry  (tx_write_entry),
    .write_data   (tx_write_data),
    .read_address (tx_read_address),
    .read_data    (tx_read_data)
  );

  tx_packer #(
    .TX_FIFO_DEPTH (TX_FIFO_DEPTH)
  ) u_tx_packer (
    .clk               (phy_tx_clk),
    .rst_n             (transmit_reset_n),
    .fifo_read_address (tx_read_address),
    .fifo_read_data    (tx_read_data),
    .slot_epoch        (tx_slot_epoch),
    .core_flag_async   (tx_core_flag),
    .group_count_async (tx_group_count),
    .flag              (tx_transmit_flag),
    .read_count        (tx_read_count),
    .phy_tx_data       (phy_tx_data),
    .phy_tx_valid      (phy_tx_valid),
    .phy_tx_sop        (phy_tx_sop),
    .reg_strobe        (reg_strobe[TRANSMIT]),
    .reg_write         (reg_write[TRANSMIT]),
    .reg_address       (reg_address[TRANSMIT]),
    .reg_write_data    (reg_write_data[TRANSMIT]),
    .reg_read_data     (reg_read_data[TRANSMIT]),
    .reg_error         (reg_error[TRANSMIT])
  );

endmodule
