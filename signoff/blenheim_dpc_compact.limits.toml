kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[timing]
max_delay_ns = 0.9

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "s_raw_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "m_rgb_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "switch_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 2.2
fakeram_256x64 = 1.3
fakeregfile_128x64 = 0.9
fakeram7_256x32 = 0.9

[[goal]]
figure = "bench_band_cycles"
max = 16850

[[goal]]
figure = "bench_max_swap_cycles"
max = 320

# the compact part: 1.5:1 from about 65% starting utilization, 15% below the 1.1 GHz outline of 27,656 um2
[[goal]]
figure = "die_area_um2"
max = 23500
