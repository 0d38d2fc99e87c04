include = "signoff/eoc_top.limits.toml"
design = "design.json"
patience = 3                   # the top's tools read four partitions and 14 mm of routing

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top.sdc"]

# The layout uses a copy of the SRAM's LEF with a gate area on every input pin, since the kit's has none
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["model/sram_fault_pkg.sv", "model/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# The abstract is the top's own, written from the routed partition with its real shapes along the edges
[[macro]]
name = "eoc_colgroup"
lef = "build/top/views/eoc_colgroup.lef"
gds = "build/colgroup/views/eoc_colgroup.gds"
lib = { slow = "build/colgroup/views/eoc_colgroup_ss_100C_1v60.lib", typical = "build/colgroup/views/eoc_colgroup_tt_025C_1v80.lib", fast = "build/colgroup/views/eoc_colgroup_ff_n40C_1v95.lib" }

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
modes = ["shift"]
reason = "in test_mode the reset synchronizers are bypassed so that scan controls the resets"

# Supply feed points on the met5 straps at the bottom edge, one per rail every 440 um
[power]
sources.VDD = [["met5", 220.0, 6.120], ["met5", 660.0, 6.120], ["met5", 1100.0, 6.120], ["met5", 1540.0, 6.120], ["met5", 1980.0, 6.120], ["met5", 2420.0, 6.120], ["met5", 2860.0, 6.120], ["met5", 3300.0, 6.120], ["met5", 3740.0, 6.120], ["met5", 4180.0, 6.120], ["met5", 4620.0, 6.120], ["met5", 5060.0, 6.120], ["met5", 5500.0, 6.120], ["met5", 5940.0, 6.120], ["met5", 6380.0, 6.120], ["met5", 6820.0, 6.120], ["met5", 7260.0, 6.120], ["met5", 7700.0, 6.120], ["met5", 8140.0, 6.120], ["met5", 8580.0, 6.120], ["met5", 9020.0, 6.120], ["met5", 9460.0, 6.120], ["met5", 9900.0, 6.120], ["met5", 10340.0, 6.120], ["met5", 10780.0, 6.120], ["met5", 11220.0, 6.120], ["met5", 11660.0, 6.120], ["met5", 12100.0, 6.120], ["met5", 12540.0, 6.120], ["met5", 12980.0, 6.120], ["met5", 13420.0, 6.120], ["met5", 13860.0, 6.120]]
sources.VSS = [["met5", 220.0, 9.520], ["met5", 660.0, 9.520], ["met5", 1100.0, 9.520], ["met5", 1540.0, 9.520], ["met5", 1980.0, 9.520], ["met5", 2420.0, 9.520], ["met5", 2860.0, 9.520], ["met5", 3300.0, 9.520], ["met5", 3740.0, 9.520], ["met5", 4180.0, 9.520], ["met5", 4620.0, 9.520], ["met5", 5060.0, 9.520], ["met5", 5500.0, 9.520], ["met5", 5940.0, 9.520], ["met5", 6380.0, 9.520], ["met5", 6820.0, 9.520], ["met5", 7260.0, 9.520], ["met5", 7700.0, 9.520], ["met5", 8140.0, 9.520], ["met5", 8580.0, 9.520], ["met5", 9020.0, 9.520], ["met5", 9460.0, 9.520], ["met5", 9900.0, 9.520], ["met5", 10340.0, 9.520], ["met5", 10780.0, 9.520], ["met5", 11220.0, 9.520], ["met5", 11660.0, 9.520], ["met5", 12100.0, 9.520], ["met5", 12540.0, 9.520], ["met5", 12980.0, 9.520], ["met5", 13420.0, 9.520], ["met5", 13860.0, 9.520]]
