# Lulua-D2D bridge top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 6.0

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["phy*_rx_data*"]
modes = ["func"]
input_ns = [0.0, 0.4]
against = "pin"

[[timing.port]]
name = ["phy*_tx_data*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_flit_interval_tx"
max = 4.0

[[goal]]
figure = "bench_flit_interval_rx"
max = 4.0

[[goal]]
figure = "bench_nak_to_replay"
max = 8

# outline at RTL freeze: the partition row (four partitions at 54% utilization,
# channels of at most 12 um) sets the width, and the die is twice as wide as tall
[[goal]]
figure = "die_area_um2"
max = 125000
