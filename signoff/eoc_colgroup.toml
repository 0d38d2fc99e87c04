include = "signoff/eoc_colgroup.limits.toml"
design = "designs/eoc_colgroup.json"

[files]
synth = "build/colgroup/synth.v"
def = "build/colgroup/place.def"

[[mode]]
name = "func"
sdc = ["constraints/colgroup.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/colgroup.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released by the partition's own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test_mode the reset synchronizer is bypassed so that scan controls the reset"
