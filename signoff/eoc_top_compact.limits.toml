# eoc_top on a compact outline: the function of release 1.1 with the die height recovered
include = "signoff/eoc_top.limits.toml"

# Scan capture: test_mode 1 and scan_en 0, on the scan clock as in shift
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[goal]]
figure = "die_area_um2"        # the matrix's 14,080 um and at most 600 um of periphery height
max = 8448000.0
