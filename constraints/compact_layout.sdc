# eoc_top on the compact outline, as the layout reads it

# The layout repairs the scan side in a mode of its own beside the merged one. Here that mode is shift and
# capture together: test_mode at 1 and scan_en free on the scan clock, so that scan_en's paths to the scan
# enables and to the register port's side, which the merged mode clocks by reg_clk, get their hold repair too.
# Every other mode reads the sources of sign-off.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"} {
    source constraints/capture.sdc
} else {
    source constraints/top.sdc
}
