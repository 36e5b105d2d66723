kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
mode = "func"
macro_mw = { fakeram_256x64 = 4.0, fakeram7_64x256 = 4.0, fakeregfile_128x64 = 2.0 }

# clocks: the first entry that matches a clock and mode binds

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909              # 1.1 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0               # configuration ring, asynchronous to core_clk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift
uncertainty_ns = [0.008, 0.027]

# ports: budgets count from the mean clock arrival at the registers

[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 0.410]        # the decoder sits across the die
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["cand_*"]
modes = ["func"]
input_ns = [0.0, 0.320]        # the encode core is adjacent
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]          # every port in scan shift at 100 MHz
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# bench figures of the workload run

[[goal]]
figure = "bench_max_cycles_per_fit"
max = 4.0                      # one fit every four cycles with two sample lanes, sustained runs at 8x8 and 16x16

[[goal]]
figure = "bench_max_latency_cycles"
max = 34                       # partial-sum bank read to first output beat

# outline at RTL freeze: core 168.048 x 140.400 um at 54% starting
# utilization, die 172.368 x 144.720 um

[[goal]]
figure = "die_area_um2"
min = 24945.0
max = 24945.1
