include = "signoff/eoc_top.limits.toml"
design = "design.json"

[files]
synth = "build/top/synth.v"
def = "build/top/place.def"

[[mode]]
name = "func"
sdc = ["constraints/top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["model/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "both resets are asserted asynchronously and released by reset synchronizers on their own clocks"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in test_mode the reset synchronizers are bypassed so that scan controls the resets"
