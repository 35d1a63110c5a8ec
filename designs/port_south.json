{
  "top": "port_south",
  "files": [
    "rtl/lib/sync_bit.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/crossing_session.sv",
    "rtl/lib/ring_agent.sv",
    "rtl/lib/ring_node.sv",
    "rtl/lib/event_counter.sv",
    "rtl/port/crc32_beat.sv",
    "rtl/port/fifo_storage.sv",
    "rtl/port/rx_deliver.sv",
    "rtl/port/rx_receive.sv",
    "rtl/port/tx_group.sv",
    "rtl/port/tx_packer.sv",
    "rtl/port/link_port.sv",
    "rtl/port/port_south.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "phy_rx_clk", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "phy_tx_clk", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "phy_rx_rst_n", "active": "low", "sync": false},
    {"port": "phy_tx_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "saponite_tb",
    "files": [
      "rtl/top/revision_bit.sv",
      "rtl/models/tiehix1_asap7_75t_r.v",
      "rtl/models/tielox1_asap7_75t_r.v",
      "rtl/lib/accumulator_ram.sv",
      "rtl/lib/delay_line_ram.sv",
      "rtl/port/port_west.sv",
      "rtl/top/accumulator_bank.sv",
      "rtl/top/core_registers.sv",
      "rtl/top/delay_line_control.sv",
      "rtl/top/local_stream.sv",
      "rtl/top/pair_counter.sv",
      "rtl/top/peer_stream.sv",
      "rtl/top/playout_sequencer.sv",
      "rtl/top/port_spine.sv",
      "rtl/top/round_robin_arbiter.sv",
      "rtl/top/saturating_adder.sv",
      "rtl/top/skid_pair.sv",
      "rtl/top/source_feed.sv",
      "rtl/top/source_queue.sv",
      "rtl/saponite.sv",
      "tb/saponite_model.sv",
      "tb/saponite_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port4",
    "plusargs": [
      "+test=workload",
      "+test=aligned",
      "+test=link_errors",
      "+test=resets_alone",
      "+test=resets_together",
      "+test=latency",
      "+test=link_down",
      "+test=window",
      "+test=stall",
      "+test=sync_jitter",
      "+test=holdback",
      "+test=pauses"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/saponite_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/port/config.mk", "sdc": ["constraints/port_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
