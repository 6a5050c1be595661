# PUSCH bit deinterleaver and de-rate-matcher, wide-bank derivative, 1.1 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling, twice the planned 50,000 instances

[limits]
ir_drop_pct = 3                     # static drop per rail
clock_slew_ps = 50                  # clock pins at typical; the 50 ps bar at SS is measured by the project's own script

[timing]
max_slew_ns = 0.080                 # data nets; clock nets take 0.050 by set_max_transition -clock_path

# Clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909                   # 1.1 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 2.5                     # 400 MHz AHB-Lite and status
uncertainty_ns = [0.008, 0.075]

# Clocks, scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Port budgets, functional mode
[[timing.port]]
name = ["llr_in_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = ["llr_out_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = ["ahb_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

# Port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[routing]
top_layer = "M7"                    # M8 and M9 carry power only

[power]
macro_mw = { fakeram7_256x256 = 7.0, fakeregfile_128x64 = 1.5 }   # a 256x256 bank at twice a 256x128 bank's 3.5 mW

# Sustained workload at 256-QAM, from the FIGURE lines of the workload run
[[goal]]
figure = "bench_llr_rate_norep"
min = 16.0

[[goal]]
figure = "bench_llr_rate_rep_worst"
min = 6.0

# Outline of the compact derivative: a 2:1 core in a die of at most 35,000 um2
[[goal]]
figure = "die_area_um2"
max = 35000

# Standard-cell power on the workload at TT, as in the low-power derivative: the whole figure less the
# macros' (the configured macro power and the typical-only macro views' charge at every clock edge)
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 22.5
