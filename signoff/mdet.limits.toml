# Four-stream sorted-QR K-best MIMO detector with channel tracking, ASAP7.
# Targets at SS 0.63 V 100 C, hold also at FF. The core clock is 1,120 MHz
# (56 x 20 MHz); 0.8928 ns is the nearest period on a 0.1 ps grid at or below
# 1/1120 MHz. The ring clock is 100 MHz and asynchronous to the core.

kind = "block"
kit = "asap7"

# Planned size: 148,500 cells at SURVIVORS = 8, from the first full synthesis.
# The early estimate of about 50,000 counted the arithmetic but not the
# stored state (about 33,000 bits).
cells = 148500

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power estimates for static IR drop.
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 1.5
fakeram7_256x32 = 1.5

# Functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8928
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Scan shift mode, both clocks at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Register ring: 4.5 ns each way on the 100 MHz ring clock
[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Tone input 40% and decision output 50% of the core period
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan shift keeps the same split of the 100 MHz shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Sustained workload: one tone every 12 cycles, at most 80 cycles of latency
[[goal]]
figure = "bench_tone_interval_cycles"
max = 12.0

[[goal]]
figure = "bench_latency_cycles"
max = 80

# Outline at 54% utilization: 28,324 um2 of cells and 18,610 um2 of macros
# give a core of about 86,900 um2 and a die of about 88,300 um2. The bounds
# hold the utilization between about 52% and 57%.
[[goal]]
figure = "die_area_um2"
min = 84000
max = 92000
