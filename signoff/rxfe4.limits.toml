kind = "block"
kit = "ihp-sg13g2"
cells = 90000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 9.4

# Clocks
[[timing.clock]]
name = ["adc_clk"]
modes = ["func", "shift", "capture"]
period_ns = 9.435
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "shift", "capture"]
period_ns = 9.435
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func", "capture"]
period_ns = 50
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 1.5]

# Ports
[[timing.port]]
name = ["adc_clk", "clk_core", "clk_cfg", "scan_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["afe_*"]
modes = ["func", "shift", "capture"]
input_ns = [1.2, 5.2]
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["ref_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["fft_*"]
modes = ["func", "shift", "capture"]
output_ns = [0.0, 4.7]
load_ff = 20

[[timing.port]]
name = ["cfg_*"]
modes = ["func", "shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput and latency
[[goal]]
figure = "bench_min_fft_samples_per_cycle"
min = 2.0

[[goal]]
figure = "bench_max_afe_to_fft_cycles"
max = 18

[[goal]]
figure = "bench_max_shortest_echo_samples"
max = 24

# Outline at rxfe4 RTL freeze: 56% starting utilization near 3:2
[[goal]]
figure = "die_area_um2"
max = 4070000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.45
max = 1.55
