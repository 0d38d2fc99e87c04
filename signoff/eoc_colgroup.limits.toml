# eoc_colgroup, the column-group partition, placed four times in eoc_top
kind = "block"
kit = "sky130hd"
cells = 30000                  # ceiling: twice the planned 15,000 cells

[limits]
ir_drop_pct = 1.0              # this level's share of the 3% per rail

[timing]
max_delay_ns = 12.5           # crossings and asynchronous inputs, one core period

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[goal]]
figure = "die_width_um"        # the strip keeps the matrix's 110 um pitch with 20 um channels
min = 3500.0
max = 3500.0

[[goal]]
figure = "die_area_um2"        # outline fixed at RTL freeze: 3,500 x 103.36 um, 54% utilization
min = 361700.0
max = 361800.0
