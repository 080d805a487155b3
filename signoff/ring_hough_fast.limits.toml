# ring_hough_fast: limits from the specification, for the 150 MHz speed grade on the compact outline
kind = "block"
kit = "ihp-sg13g2"

# planned size is about 31,000 instances; this is a ceiling at twice that
cells = 62000

[limits]
# 2% at 1.25 times the overlap workload's power; a static drop scales with current, so 2 / 1.25 at the workload's own power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[decks]
density = true

# core clock at 150 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.23]

# scan shift and capture at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# hit stream from the adjacent concentrator; the wire's delay doesn't scale with the clock
[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
load_ff = 10.0

# candidate stream to the fitter across the die
[[timing.port]]
name = ["cand_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

# test and other pins in functional mode: half the period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]
driver = "sg13g2_buf_4"
load_ff = 10.0

# every pin in the test modes
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# center-stage throughput: at most 1.25 times 64 / lanes cycles a hit on the overlap workload
[[goal]]
figure = "center_stage_load"
value = "bench_center_cycles_per_hit * bench_vote_lanes / 64"
max = 1.25

# outline of the compact derivative: 65% starting utilization over the core at 1.3:1, about 1,926 x 1,482 um
[[goal]]
figure = "die_area_um2"
max = 2.87e6

# the next revision's energy a cycle at 150 MHz: 57.8 mW x 150 / 133.33 on the overlap workload at the typical corner
[[goal]]
figure = "power_mw"
max = 65.0
