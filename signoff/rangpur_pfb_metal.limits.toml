kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.1428
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# PORTS
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "diode_*"
modes = ["func"]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT AND CALIBRATION DEADLINE
[[goal]]
figure = "bench_cycles_per_pair"
max = 2.0

[[goal]]
figure = "bench_swap_latency_cycles"
max = 2048

# OUTLINE, FROZEN WITH THE RTL
# 2574.72 x 1287.36 um: twice as wide as tall at 52% utilization of the core.
[[goal]]
figure = "die_area_um2"
min = 3310000
max = 3320000

# POWER ON THE WORKLOAD, TYPICAL CORNER
[[goal]]
figure = "power_mw"
max = 95.0
