# Bad input for the compact top's flat checks: every hold-side input delay of the resolved capture constraints
# 1 ns earlier, which brings the input ports' data 1 ns too early to the top's registers. The flat capture
# check must fail with "FAIL flat timing capture_ss_100C_1v60".
s/^set_input_delay 0\.0000 \(.*\) -min /set_input_delay -1.0000 \1 -min /
