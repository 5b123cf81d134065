# Brno-IST sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# twice the planned 31,000 cells as placed
cells = 62000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"

# clocks by mode; setup uncertainty is 3% of the base period, hold 50 ps
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.52
uncertainty_ns = [0.05, 0.2256]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 15.04
uncertainty_ns = [0.05, 0.4512]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# east edge, cluster scan interface
[[timing.port]]
name = "chain_so*"
modes = ["func"]
input_pct = [0, 55]

[[timing.port]]
name = "chain_si*"
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = "chain_se"
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = "capture_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# north edge, AXI4-Lite on axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# west edge, core pair handshake
[[timing.port]]
name = "quiesce_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "core_release"
modes = ["func"]
output_pct = [0, 45]

[[timing.port]]
name = "fault"
modes = ["func"]
output_pct = [0, 45]

# drive and load at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

# save and restore cycles at chain length 768, and restore latency
[[goal]]
figure = "bench_max_full_save_cycles"
max = 784

[[goal]]
figure = "bench_max_full_restore_cycles"
max = 784

[[goal]]
figure = "bench_max_restore_read_to_pin_cycles"
max = 5

# outline fixed at RTL freeze: the 4:3 die of 1,732.5 x 2,310 um whose core
# holds the measured cells and macros at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 4002100
