# psf: limits from the specification (payload pattern-search filter, sky130hd)

kind = "block"
kit = "sky130hd"
cells = 68000                      # ceiling: twice the planned 34,000 placed cells

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "met4"                 # signals on met1 to met4
top_supply_layer = "met5"          # straps on met4 and met5

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[timing]
max_delay_ns = 10.0                # longest bound on a crossing or an asynchronous input

# Clocks: core 72 MHz, word 75 MHz, scan at 25 MHz; setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 13.888
uncertainty_ns = [0.05, 0.417]

[[timing.clock]]
name = "word_clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.400]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Ports: one driver and load for every port, then budgets by interface
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = "ingress_*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "hdr_*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 7.3]

[[timing.port]]
name = ["egress_*", "result_*"]
modes = ["func", "shift", "capture"]
output_ns = [0.0, 5.3]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Throughput and latency, from the bench's sustained workload
[[goal]]
figure = "bench_bytes_per_cycle"
min = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 13

# Outline at 45% utilization, from the RTL freeze: 486,579 um2 of cells with
# taps / 0.45 + 2,845,385 um2 of macros = 3,926,672 um2 of core, about
# 2,584 x 1,520 um at 1.7:1, with the die margins about 3,949,000 um2
[[goal]]
figure = "die_area_um2"
max = 3950000
