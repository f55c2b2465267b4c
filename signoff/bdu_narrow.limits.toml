kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 11.111

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.33]

# PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = ["epoch"]
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["rpt_ready"]
modes = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

# PORTS IN SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# THROUGHPUT
[[goal]]
figure = "bench_test_cycles"
max = 128

[[goal]]
figure = "bench_burst_cycles"
max = 50000

# OUTLINE
[[goal]]
figure = "die_area_um2"
min = 8460000
max = 8546000
