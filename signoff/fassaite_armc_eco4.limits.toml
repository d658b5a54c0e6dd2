kind = "block"
kit = "asap7"
cells = 170000                  # ceiling: twice the estimate of 85,000 placed cells

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "M7"                # signal on M1 to M7
top_supply_layer = "M9"         # M8 and M9 for power

[power]
macro_mw.fakeram_256x128 = 2.0  # per macro, for IR analysis
macro_mw.fakeram7_64x256 = 2.0

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.709               # 1.41 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0                # 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.021]

# PORTS
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

[[timing.port]]
name = ["win_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# THROUGHPUT AND LATENCY
# A uni-predicted 16x16 CU every ceil(256 / lanes) cycles, its result within
# ceil(256 / lanes) + 20 cycles, and the same latency for every such CU.
[[goal]]
figure = "uni16_rate_excess"
value = "bench_uni16_interval - 256 / bench_lanes"
max = 0.99

[[goal]]
figure = "uni16_latency_excess"
value = "bench_max_uni16_latency_max - 256 / bench_lanes"
max = 20.99

[[goal]]
figure = "uni16_latency_spread"
value = "bench_max_uni16_latency_max - bench_min_uni16_latency_min"
max = 0

# OUTLINE
# Fixed at RTL freeze: the frozen netlist (16,802 um2 of cells, 19,814 um2 of
# macros) at 62.5% to 63.5% starting utilization of a core inset 1.08 um on
# every side, with the west edge twice the north edge.
[[goal]]
figure = "die_area_um2"
min = 58769
max = 59700
