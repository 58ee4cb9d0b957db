# Mayweed-STK sign-off limits, from the specification

kind = "block"
kit = "sky130hd"
# A ceiling: twice the planned size of about 105,000 cells, as synthesized at
# RTL freeze with the rotator count at its minimum of 1.
cells = 210000

[timing]
max_slew_ns = 0.75

[[timing.clock]]
name = "stk_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "ras_clk"
modes = ["func"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.404]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0, 40]
load_ff = 10

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[[goal]]
figure = "bench_cycles_per_segment"
max = 2.0

# The sustained workload of the specification, one segment per two cycles,
# timed over the whole workload run: subpath starts and configuration
# packets take their share of the cycles.
[[goal]]
figure = "bench_cycles_per_segment_overall"
max = 2.0

[[goal]]
figure = "bench_max_join_latency_cycles"
max = 24

[[goal]]
figure = "macro_area_um2"
min = 2276000

# A round join adds ceil(points / rotators) cycles and a dash boundary one
# cycle, and no more: the bench's FIGURE lines round_cycles_excess and
# dash_cycles_excess give the excess cycles per item beyond that.
[[goal]]
figure = "bench_max_round_cycles_excess"
max = 0

[[goal]]
figure = "bench_max_dash_cycles_excess"
max = 0

# The outline fixed at RTL freeze: die 3100.40 x 2091.68 um.
[[goal]]
figure = "die_area_um2"
max = 6485100
