# eoc_top of release 2.1: release 2.0's compact top with the clock distribution of both levels redesigned for power
# and insertion
include = "signoff/eoc_top_compact.limits.toml"
design = "build/eco1/src/design.json"
patience = 3                   # the top's tools read four partitions and 14 mm of routing

# Release 1.1's function, the patched RTL, laid out again on the compact outline from its synthesis, with release
# 2.1's partition
[files]
synth = "build/compact_r21/synth.v"
def = "build/compact_r21/final.def"
gds = "build/compact_r21/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# The layout uses a copy of the SRAM's LEF with a gate area on every input pin, since the kit's has none
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["build/eco1/src/model/sram_fault_pkg.sv", "build/eco1/src/model/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# The abstract is the top's own, written from the routed partition with its real shapes along the edges
[[macro]]
name = "eoc_colgroup"
lef = "build/colgroup_r21/views/eoc_colgroup_top.lef"
gds = "build/colgroup_r21/views/eoc_colgroup.gds"
report = "build/signoff/eoc_colgroup_r21/report.json"
lib = { slow = "build/colgroup_r21/views/eoc_colgroup_ss_100C_1v60.lib", typical = "build/colgroup_r21/views/eoc_colgroup_tt_025C_1v80.lib", fast = "build/colgroup_r21/views/eoc_colgroup_ff_n40C_1v95.lib" }

# The SRAM's view limits the slew at its address and mask pins to 0.04 ns, which no cell of the kit drives.
# The SDC holds them to the 0.5 ns that the view allows on its other inputs.
[[timing.macro_pin]]
name = ["u_sram_*.u_macro/addr0*", "u_sram_*.u_macro/addr1*", "u_sram_*.u_macro/wmask0*"]
reason = "the kit's typical-only SRAM view sets 0.04 ns on these pins, below any cell's output slew"

# scan_out carries nothing outside shift, and in func and bist gets 1 ns of the core cycle outside
[[timing.port]]
name = ["scan_out*"]
modes = ["func", "bist"]
output_ns = [0.0, 1.0]

# With scan_en at 0 the partitions ignore scan_in, which the stitching moved from the ports to the top's flops
[[inserted]]
hold = { scan_en = 0, "u_colgroup_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched by location after the first global placement, each ahead of a partition chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.req_level", "u_regport.done_level"]
modes = ["func", "bist"]
reason = "request level to clk and done level back to reg_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.addr_hold", "u_regport.we_hold", "u_regport.wdata_hold"]
to = ["u_regport.acc_addr", "u_regport.acc_we", "u_regport.acc_wdata"]
modes = ["func", "bist"]
reason = "held by the master until reg_ack and taken by the core only after its synchronized request is high, except after a core reset in the setup window of the edge where they load, which can leave the request level raised over stale or mixed contents (Design review of driffield-eoc, F32, mended by ECO 2)"

[[crossing]]
scheme = "qualified"
from = ["u_regport.rdata_hold"]
to = ["u_regport.reg_rdata"]
modes = ["func", "bist"]
reason = "registered before the done level rises and held until the request falls"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "both resets are asserted asynchronously and released by reset synchronizers on their own clocks; the assertion of rst_n also clears the port's sampled request, which loads the hold registers and sets the request level that rst_n does not reset (Design review of driffield-eoc, F32, mended by ECO 2)"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "in test_mode the reset synchronizers are bypassed so that scan controls the resets"

# Supply feed points on the lowest met5 straps at the bottom edge, one per rail every 440 um, as the grid stage
# writes them
[power]
sources.VDD = [["met5", 220.0, 23.660], ["met5", 660.0, 23.660], ["met5", 1100.0, 23.660], ["met5", 1540.0, 23.660], ["met5", 1980.0, 23.660], ["met5", 2420.0, 23.660], ["met5", 2860.0, 23.660], ["met5", 3300.0, 23.660], ["met5", 3740.0, 23.660], ["met5", 4180.0, 23.660], ["met5", 4620.0, 23.660], ["met5", 5060.0, 23.660], ["met5", 5500.0, 23.660], ["met5", 5940.0, 23.660], ["met5", 6380.0, 23.660], ["met5", 6820.0, 23.660], ["met5", 7260.0, 23.660], ["met5", 7700.0, 23.660], ["met5", 8140.0, 23.660], ["met5", 8580.0, 23.660], ["met5", 9020.0, 23.660], ["met5", 9460.0, 23.660], ["met5", 9900.0, 23.660], ["met5", 10340.0, 23.660], ["met5", 10780.0, 23.660], ["met5", 11220.0, 23.660], ["met5", 11660.0, 23.660], ["met5", 12100.0, 23.660], ["met5", 12540.0, 23.660], ["met5", 12980.0, 23.660], ["met5", 13420.0, 23.660], ["met5", 13860.0, 23.660]]
sources.VSS = [["met5", 220.0, 27.060], ["met5", 660.0, 27.060], ["met5", 1100.0, 27.060], ["met5", 1540.0, 27.060], ["met5", 1980.0, 27.060], ["met5", 2420.0, 27.060], ["met5", 2860.0, 27.060], ["met5", 3300.0, 27.060], ["met5", 3740.0, 27.060], ["met5", 4180.0, 27.060], ["met5", 4620.0, 27.060], ["met5", 5060.0, 27.060], ["met5", 5500.0, 27.060], ["met5", 5940.0, 27.060], ["met5", 6380.0, 27.060], ["met5", 6820.0, 27.060], ["met5", 7260.0, 27.060], ["met5", 7700.0, 27.060], ["met5", 8140.0, 27.060], ["met5", 8580.0, 27.060], ["met5", 9020.0, 27.060], ["met5", 9460.0, 27.060], ["met5", 9900.0, 27.060], ["met5", 10340.0, 27.060], ["met5", 10780.0, 27.060], ["met5", 11220.0, 27.060], ["met5", 11660.0, 27.060], ["met5", 12100.0, 27.060], ["met5", 12540.0, 27.060], ["met5", 12980.0, 27.060], ["met5", 13420.0, 27.060], ["met5", 13860.0, 27.060]]

# Targets of the layout, from the plan's floorplan
# The aim of 598.40 um of height on the 14,080 um width, and the cell area of release 1.1 with 5% for the repair
# buffers of the longer read and BIST routes
[[goal]]
figure = "die_area_um2"
max = 8425472.0

[[goal]]
figure = "cell_area_um2"
max = 273446.0

# Release 2.1's aim for the top's own clock network at the workload, 25% under release 2.0's 8.389 mW (run close-11)
[[goal]]
figure = "clock_power_mw"
max = 6.29

# The spread of the top's clock arrivals with derates, no wider than release 2.0's 1.50 ns (close-11)
[[goal]]
figure = "clock_skew_ns"
max = 1.50

# Total power at the workload, no higher than release 2.0's 96.78 mW (close-11); the record compares each class
[[goal]]
figure = "power_mw"
max = 96.78
