# Manitou-PMON sign-off limits, from the specification, for the 1.2 GHz speed grade (the function of ECO 1, ECO 2 and ECO 3 built from RTL)

kind = "block"
kit = "asap7"

# Ceiling on synthesized logic cells: twice the planned 48,000
cells = 96000

[limits]
size_ratio = 1.0
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM macro is counted at 1.2 mW for power and static IR drop
[power]
macro_mw = { fakeram_256x64 = 1.2, fakeram7_256x32 = 1.2 }

# Clocks: 1.2 GHz in functional mode, 100 MHz scan shift, APB at 100 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.833

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# Training input: the equalizer abuts on the west edge
[[timing.port]]
name = ["train_*"]
modes = ["func"]
input_ns = [0.0, 0.364]

# Summary output: the aggregator is far
[[timing.port]]
name = ["sum_*"]
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 15.0

# APB3 and interrupt on pclk
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr", "irq"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every other port and mode, scan shift included: half of the 10 ns period
[[timing.port]]
name = ["*"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Throughput: cycles a bin pair, within the accepted 6 to 12 multipliers
[[goal]]
figure = "bench_pair_cycles"
max = 11

# Latency: last bin in to the summary out, at most the sweep plus 200 cycles
[[goal]]
figure = "latency_over_sweep_cycles"
value = "bench_latency_cycles - 512 * bench_pair_cycles"
max = 200

# Outline fixed at RTL freeze: die 295.92 x 147.96 um, 2:1, 46% at the start
[[goal]]
figure = "die_area_um2"
min = 43780
max = 43790

# Power on the workload run at the signed-off period, SRAMs included: the 42 mW of 1.1 GHz with its clocked share scaled to 1.2 GHz
[[goal]]
figure = "power_mw"
max = 44
