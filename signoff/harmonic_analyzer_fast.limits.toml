# Harmonic analyzer limits at the fast grade: clk_core at 115.2 MHz, 2,400 times the 48 kS/s sample rate,
# and clk_axi at half of it. clk_acq, scan_clk, the port delays and every other target are those of the
# nominal grade (101.376 MHz), and the same layout is signed off at both grades.
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 32,000 cells; the ceiling is twice that
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks: 115.2 MHz is 8.6806 ns, rounded down; setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "shift", "capture"]
period_ns = 8.680
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["clk_acq"]
modes = ["func", "shift", "capture"]
period_ns = 10.172
uncertainty_ns = [0.05, 0.305]

[[timing.clock]]
name = ["clk_axi"]
modes = ["func", "shift", "capture"]
period_ns = 17.360
uncertainty_ns = [0.05, 0.521]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Functional port budgets, the same delays in ns as at the nominal grade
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

# Frozen outline: die 3061.92 x 1530.90 um, the nominal grade's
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

# The nominal grade's power and energy goals. The work per second is set by the sample rate, and only the
# clk_core and clk_axi trees, their gates and the ungated registers follow the clock (about 4 mW of
# release 2.0's 19.86 mW), so the fast grade is held to the same budget.
[[goal]]
figure = "power_mw"
max = 24.0

[[goal]]
figure = "workload_energy_nj"
max = 80550

[[goal]]
figure = "workload_ns"
min = 3290000
