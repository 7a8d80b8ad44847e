# Carrier recovery block, 140 MHz speed grade: the specification's limits.
# The same block and outline as the 115 MHz grade, with the core clock at
# 140 MHz; every other bar, port budget and corner is the 115 MHz grade's.

kind = "block"
kit = "ihp-sg13g2"

# about 32,000 instances planned; ceiling at twice that
cells = 64000

[limits]
ir_drop_pct = 3

# signals on Metal1 to Metal5, grid up to TopMetal1, TopMetal2 is the chip's
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# symbol input from timing recovery
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 3.1]

# demapper output across the die
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 4.3]
load_ff = 20.0

# register port
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["func"]
output_ns = [0.0, 10.0]

# scan shift, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# clock sources
[[timing.port]]
name = ["clk", "reg_clk"]
driver = "sg13g2_buf_8"

# drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10.0

# one symbol per cycle sustained at 140 MHz
[[goal]]
figure = "bench_msym_per_s"
min = 140.0

# six pilot periods of 1,476 symbols, at full rate
[[goal]]
figure = "bench_latency_cycles"
min = 8856
max = 8856

# the 115 MHz grade's outline, fixed at its RTL freeze, so that the grades
# are interchangeable in the chip: 2,391.36 x 1,496.88 um core (1.6:1 at 53%)
# inside a 2,433.60 x 1,542.24 um die; one site or one row off breaks it
[[goal]]
figure = "die_area_um2"
min = 3753000
max = 3753400
