# eoc_top, the assembled periphery
kind = "block"
kit = "sky130hd"
cells = 26000                  # ceiling: twice the planned 13,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # this level's share of the 3% per rail

[timing]
max_delay_ns = 12.5           # crossings and asynchronous inputs, one core period

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0   # each SRAM at full rate

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = ["col_*"]               # the matrix abuts the top edge
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["link_*"]
modes = ["func", "bist"]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "bist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[goal]]
figure = "die_width_um"        # the matrix's 256 pixels of 55 um
min = 14080.0
max = 14080.0

[[goal]]
figure = "die_area_um2"        # outline at RTL freeze: 14,080 x 650.08 um
max = 9153200.0

[[goal]]
figure = "bench_payload_bits_per_cycle"   # eight links at saturation, from FIGURE payload_bits_per_cycle
min = 63.0

[[goal]]
figure = "bench_max_latency_cycles"       # column-bus accept to first link symbol without contention, from FIGURE latency_cycles
max = 16

[[goal]]
figure = "bench_max_bist_cycles"          # March C- on all four SRAMs, from FIGURE bist_cycles
max = 6000
