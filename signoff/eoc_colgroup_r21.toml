# eoc_colgroup of release 2.1: release 2.0's partition with the clock distribution redesigned for power
include = "signoff/eoc_colgroup.limits.toml"
design = "designs/eoc_colgroup.json"

[files]
synth = "build/colgroup_r21/synth.v"
def = "build/colgroup_r21/final.def"
gds = "build/colgroup_r21/views/eoc_colgroup.gds"

# The top's met5 straps cross every met4 power pin of the strip at 54.4 um, so the drop is taken from the met4
# pins inwards, as the plan shares it out (1% in the partition)
[power]
mode = "func"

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

# Partition budgets, counted from the mean clock arrival at the port registers (the plan, Partition budgets)
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["col_*"]
modes = ["func"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]

[[timing.port]]
name = ["pkt_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# Release 2.1's aim for the clock network at the workload, 25% under release 2.0's 4.054 mW (run close-11)
[[goal]]
figure = "clock_power_mw"
max = 3.04
