kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.026667]

[[timing.clock]]
name = ["phy_rx_clk", "phy_tx_clk"]
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.010, 0.0384]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[goal]]
figure = "die_area_um2"
max = 5800
