# Island-CWB functional ECO 1 on the routed layout of release 1.1: the same limits as island_cwb,
# from the specification's targets; the ECO's own targets and its frozen table are its configuration's
kind = "block"
kit = "asap7"

# ceiling: twice the planned 48,000 instances
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 1.2 }

# clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.02814]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.876
uncertainty_ns = [0.008, 0.05628]

[[timing.clock]]
name = "clk_nbr"
modes = ["func"]
period_ns = 1.876
uncertainty_ns = [0.008, 0.05628]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# port budgets by interface
[[timing.port]]
name = "n_*"
modes = ["func"]
input_ns = [0.020, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "s_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[timing.port]]
name = "w_*"
modes = ["func"]
input_ns = [0.0, 1.030]
output_ns = [0.0, 1.030]

[[timing.port]]
name = "e_*"
modes = ["func"]
input_ns = [0.0, 1.030]
output_ns = [0.0, 1.030]

[[timing.port]]
name = "half_phase"
modes = ["func"]
output_ns = [0.0, 0.420]

# clock sources
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# every other port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput and latency, from the sustained workload
[[goal]]
figure = "bench_updates_per_kcycle"
min = 999

# worst over every bench run that prints sequential_fetches
[[goal]]
figure = "bench_max_sequential_fetches"
max = 0

# one update per cycle with a lookup offered in every cycle
[[goal]]
figure = "bench_lookup_stream_updates_per_kcycle"
min = 999

[[goal]]
figure = "bench_max_lookup_cycles"
max = 5

# outline of release 1.1: the routed layout of release 1.0 has 7,643 um2 of cells,
# 92 um2 of taps and 2,107 um2 of SRAM (9,842 um2); 52% utilization asks for a core
# of 18,926 um2, which at 1.3:1 with about 2 um of pin margin on each side is a die
# of 161.7 x 124.4 um (20,117 um2); the window is 52.45% to 51.5% at that area
[[goal]]
figure = "die_area_um2"
min = 19950
max = 20300
