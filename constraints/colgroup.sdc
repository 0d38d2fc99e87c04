# eoc_colgroup, all modes

# Synthesis and layout read this file with no mode set and leave scan_en and test_mode free, so that shift
# paths are repaired with the functional ones. Sign-off names the mode.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "colgroup.sdc: unknown mode $mode"
}

# Clock
if {$mode eq "shift"} {
    set period 50.0
} else {
    set period 12.5
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Mode
if {$mode eq "func"} {
    # Functional mode: scan shift and test mode are off
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Scan shift: test mode bypasses the reset synchronizer and every scan flop takes SCD
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets
# The column bus gets the top's 5.0 ns plus 0.2 ns for the short route from the top edge. Packet and config
# ports sit at the bottom centre and get 8.0 ns, which leaves the top 4.1 ns for its stations. In shift every
# port gets half the period.
if {$mode eq "shift"} {
    set column_delay [expr {$period / 2}]
    set packet_delay [expr {$period / 2}]
    set config_delay [expr {$period / 2}]
} else {
    set column_delay 5.2
    set packet_delay 8.0
    set config_delay 8.0
}
set scan_delay [expr {$period / 2}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Column bus, top edge
set column_inputs [get_ports {col_valid[*] col_data[*]}]
set_input_delay {*}$outside -max $column_delay $column_inputs
set_input_delay {*}$outside -min 0.0 $column_inputs
if {$mode eq "flow"} {
    # The top's clock reaches its own registers and the partitions' within about 0.2 ns of each other at the
    # fast corner (Clocks and modes in the plan), and the column bus is timed from the top's registers. The
    # layout therefore pads the column inputs' hold by that much here, where the receivers have room, and not
    # in the top's 8 um strip above the partitions.
    set_input_delay {*}$outside -min -0.2 $column_inputs
}
set_output_delay {*}$outside -max $column_delay [get_ports {col_ready[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {col_ready[*]}]

# Packet port, bottom edge
set packet_outputs [get_ports {pkt_valid pkt_data[*] pkt_idle}]
set_output_delay {*}$outside -max $packet_delay $packet_outputs
set_output_delay {*}$outside -min 0.0 $packet_outputs
set_input_delay {*}$outside -max $packet_delay [get_ports pkt_ready]
set_input_delay {*}$outside -min 0.0 [get_ports pkt_ready]

# Config port, bottom edge
set config_inputs [get_ports {cfg_enable cfg_group[*] cfg_write cfg_byte[*] cfg_data[*]}]
set_input_delay {*}$outside -max $config_delay $config_inputs
set_input_delay {*}$outside -min 0.0 $config_inputs

# Scan port, bottom edge
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $scan_delay $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Reset
# rst_n is asserted asynchronously and only reaches the reset synchronizer, or every register in test mode.
# Bound it to one core period and drop its hold check.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
