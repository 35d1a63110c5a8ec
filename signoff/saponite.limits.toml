kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power.macro_mw]
fakeregfile_128x64 = 3.0
fakeram_256x64 = 1.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.026667]

[[timing.clock]]
name = ["phy*_rx_clk", "phy*_tx_clk"]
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

[[timing.port]]
name = ["phy*_rx_data", "phy*_rx_valid", "phy*_rx_sop"]
modes = ["func"]
input_ns = [0.560, 0.560]
against = "pin"

[[timing.port]]
name = ["phy*_tx_data", "phy*_tx_valid", "phy*_tx_sop"]
modes = ["func"]
output_ns = [0.520, 0.520]
against = "pin"

[[timing.port]]
name = ["conv*_data", "conv*_valid", "conv*_last"]
modes = ["func"]
input_ns = [0.400, 0.400]

[[timing.port]]
name = ["node_*"]
modes = ["func"]
output_ns = [0.360, 0.360]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [4.0, 4.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [4.0, 4.0]

[[goal]]
figure = "bench_accumulations_per_epoch"
min = 36

[[goal]]
figure = "die_area_um2"
max = 118000
