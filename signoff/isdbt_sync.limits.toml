# ISDB-T synchronizer, IHP SG13G2, one level

kind = "block"
kit = "ihp-sg13g2"

# the specification's planned size, about 31,000 placed cells; sign-off allows 1.5 times it
cells = 31000

[limits]
# 2% per rail at 1.25 times full-seg power; static drop scales with current
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# slow corner 1.08 V 125 C for setup, fast for hold, typical for power
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["tuner_clk"]
modes = ["func"]
period_ns = 61.538
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.26]

# west: tuner, 45% of 61.538 ns
[[timing.port]]
name = ["tuner_*"]
modes = ["func"]
input_ns = [0.0, 27.7]
output_ns = [0.0, 27.7]

# north: FFT neighbor, 65% of 8.695 ns
[[timing.port]]
name = ["fft_*"]
modes = ["func"]
input_ns = [0.0, 5.65]
output_ns = [0.0, 5.65]

# east: equalizer, 40% of 8.695 ns
[[timing.port]]
name = ["eq_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# scan shift: tester at 50% of 40 ns on every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# test ports in func, drivers and loads
[[timing.port]]
name = ["*"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 15

# carrier path throughput: one symbol of 5617 active carriers
[[goal]]
figure = "bench_symbol_cycles"
max = 11300

# outline fixed at RTL freeze: die 2536.32 x 1583.82 um, core 2529.60 x 1576.26 um,
# three macro columns wide and 53% utilized outside the macros after routing
[[goal]]
figure = "die_area_um2"
max = 4017100
