# Harmonic analyzer limits, from the requirements
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 32,000 cells; the ceiling is twice that
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "shift", "capture"]
period_ns = 9.864
uncertainty_ns = [0.05, 0.296]

[[timing.clock]]
name = ["clk_acq"]
modes = ["func", "shift", "capture"]
period_ns = 10.172
uncertainty_ns = [0.05, 0.305]

[[timing.clock]]
name = ["clk_axi"]
modes = ["func", "shift", "capture"]
period_ns = 19.728
uncertainty_ns = [0.05, 0.592]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Functional port budgets
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

[[timing.port]]
name = ["wave_in*"]
modes = ["func"]
input_ns = [0.0, 5.1]

[[timing.port]]
name = ["wave_out*"]
modes = ["func"]
output_ns = [0.0, 4.6]

[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 8.1]
output_ns = [0.0, 8.1]

# Drive and load at the top level
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_max_transform_cycles"
max = 6000

[[goal]]
figure = "bench_max_record_latency_ns"
max = 1000000

[[goal]]
figure = "bench_max_writeback_cycles"
max = 11

# Frozen outline: die 3061.92 x 1530.90 um around a core of 3001.44 x 1500.66 um,
# twice as wide as tall, 52% starting utilization of the scan-inserted netlist and the ten macros
[[goal]]
figure = "die_area_um2"
min = 4687492
max = 4687494

# Power over the whole workload run, in functional mode at the typical corner
[power]
workload = "+test=workload"
from_ns = 0
mode = "func"
corner = "typ_1p20V_25C"

# Power recovery of release 2.0: 11% below the 27.09 mW and 90,926 nJ of release 1.0,
# over a workload no shorter than release 1.0's 3,356,316 ns less 2%
[[goal]]
figure = "power_mw"
max = 24.0

[[goal]]
figure = "workload_energy_nj"
max = 80550

[[goal]]
figure = "workload_ns"
min = 3290000
