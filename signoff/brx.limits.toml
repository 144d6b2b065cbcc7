# Snowbrush-BRX burst receiver: limits from the specification

kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram_256x64 = 3.5
macro_mw.fakeram7_64x28 = 0.5

# scan shift: every domain on the 100 MHz test clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.02666]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.05333]

[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes = ["func"]
period_ns = 1.5516
uncertainty_ns = [0.008, 0.04654]

# scan shift: every port against the test clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# lanes: valid from 200 ps before to 200 ps after each edge at the pins
[[timing.port]]
name = ["rx_data*", "rx_valid*"]
modes = ["func"]
input_ns = [0.2, 1.3515]
against = "pin"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# grants and local time, north, core_clk
[[timing.port]]
name = ["gr_*", "lt_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# AXI4-Lite, north, cfg_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# hand-off and marks, east, core_clk; the decoders abut
[[timing.port]]
name = ["ho_*", "mk_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# clocks, resets and test controls
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# four ports at 25.78 Gb/s at once
[[goal]]
figure = "bench_line_mbps"
min = 103120

[[goal]]
figure = "bench_max_mark_latency_cycles"
max = 12

[[goal]]
figure = "bench_max_mark_spread_cycles"
max = 1

[[goal]]
figure = "bench_max_codeword_latency_cycles"
max = 22

# Outline at RTL freeze: 1.5:1 at 52% starting utilization of the
# synthesized cells and macros, measured on the frozen RTL (die 286.632 by
# 192.510 um), within 3%.
[[goal]]
figure = "die_area_um2"
min = 53500
max = 56800
