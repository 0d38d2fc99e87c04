# eoc_top, all modes

# Synthesis and layout read this file with no mode set and leave scan_en and test_mode free, so that shift
# paths are repaired with the functional ones. Sign-off names the mode.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func bist shift}} {
    error "top.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
    create_clock -name clk -period 50.0 [get_ports clk]
} else {
    create_clock -name clk -period 12.5 [get_ports clk]
    create_clock -name reg_clk -period 100.0 [get_ports reg_clk]
}
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {$mode eq "flow"} {
    # With test_mode free the register port's clock mux passes clk as well, and its reg_clk ports would be
    # timed against clk. The flow cuts the mux's clk input, and the shift mode times that side on clk.
    set_disable_timing -from A1 -to X [get_cells u_regport.u_clock_mux.u_mux]
}

# Mode
if {$mode in {func bist}} {
    # Functional and BIST modes: scan shift and test mode are off
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    # scan_in reaches only SCD pins, which scan_en at 0 ignores
    set_case_analysis 0 [get_ports {scan_in[*]}]
} elseif {$mode eq "shift"} {
    # Scan shift: the port side runs on clk, the reset synchronizers are bypassed and every scan flop takes SCD
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# SRAM
set sram_cell [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set sram_inputs [get_pins {u_sram_*/csb0 u_sram_*/web0 u_sram_*/wmask0[*] u_sram_*/addr0[*] u_sram_*/din0[*]
                           u_sram_*/csb1 u_sram_*/addr1[*]}]

# The SRAM has a typical view only, so its delays get 10% each way in place of the 5%.
set_timing_derate -early -cell_delay 0.90 $sram_cell
set_timing_derate -late -cell_delay 1.10 $sram_cell

# The view limits address and mask slew to 0.04 ns, which no cell of the kit can drive, so the flow reads a copy
# without that limit. A limit can't be set on a pin, so the whole design is held to the 0.5 ns that the view
# allows on the SRAM's other inputs.
set_max_transition 0.5 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "shift"} {
    # Every port at half the shift period, against clk
    set shift_delay 25.0
    set shift_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
    set_input_delay {*}$outside -max $shift_delay $shift_inputs
    set_input_delay {*}$outside -min 0.0 $shift_inputs
    set_output_delay {*}$outside -max $shift_delay [all_outputs]
    set_output_delay {*}$outside -min 0.0 [all_outputs]
} else {
    # Column bus, top edge
    set column_inputs [get_ports {col_valid[*] col_data[*]}]
    set_input_delay {*}$outside -max 5.0 $column_inputs
    set_input_delay {*}$outside -min 0.0 $column_inputs
    set_output_delay {*}$outside -max 5.0 [get_ports {col_ready[*]}]
    set_output_delay {*}$outside -min 0.0 [get_ports {col_ready[*]}]

    # Links, bottom edge
    set_output_delay {*}$outside -max 5.6 [get_ports {link_symbol[*]}]
    set_output_delay {*}$outside -min 0.0 [get_ports {link_symbol[*]}]

    # Scan ports carry nothing outside shift. In func and bist the inputs are held, and scan_out gets only 1 ns
    # of the core cycle outside, since the chains of partitions 0 and 3 end 5 mm from their pins.
    if {$mode eq "flow"} {
        set_input_delay {*}$outside -max 6.25 [get_ports {scan_in[*]}]
        set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
        # scan_en and test_mode hold still through every shift and capture and are held by case analysis in
        # every sign-off mode. Here they only have to arrive within the cycle, or the flow would chase their
        # 5 mm routes into the far partitions at half a core period.
        set_input_delay {*}$outside -max 0.0 [get_ports {scan_en test_mode}]
        set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
    }
    set_output_delay {*}$outside -max 1.0 [get_ports {scan_out[*]}]
    set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

    # Register port, at half of reg_clk
    set port_outside [at_mean_arrival reg_clk]
    set port_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
    set port_outputs [get_ports {reg_rdata[*] reg_ack}]
    set_input_delay {*}$port_outside -max 50.0 $port_inputs
    set_input_delay {*}$port_outside -min 0.0 $port_inputs
    set_output_delay {*}$port_outside -max 50.0 $port_outputs
    set_output_delay {*}$port_outside -min 0.0 $port_outputs

    # Resets
    # rst_n and reg_rst_n are asserted asynchronously and reach only reset synchronizers, the partitions' own
    # synchronizers included. Bound them to one core period and drop their hold checks.
    set resets [get_ports {rst_n reg_rst_n}]
    set_max_delay 12.5 -ignore_clock_latency -from $resets
    if {$mode eq "flow"} {
        # In shift the resets pass the synchronizers' bypass and meet a removal check at every register. The
        # flow keeps that check against clk, so that it is repaired with the rest.
        set_input_delay {*}$outside -min 0.0 $resets
    } else {
        set_false_path -hold -from $resets
    }

    # Clock crossings
    # clk and reg_clk are asynchronous and meet only in the register port's synchronizers and in the request
    # fields, which stay frozen while they are read. Bound both directions to one core period, without hold.
    set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
    set_max_delay 12.5 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
    set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
}

if {$mode eq "flow"} {
    # The scan ports are held in func and bist, and in shift the port side runs on clk, so their paths into the
    # reg_clk side exist only in the flow's merged view.
    set_false_path -from [get_ports {scan_en test_mode scan_in[*]}] -to [get_clocks reg_clk]
}

# BIST and traffic
# STATUS refuses a BIST start unless enable is 0 and the datapath is idle, and enable writes wait while BIST is
# busy, so BIST and traffic never drive the SRAMs in the same cycle (the testbench asserts this). The BIST-select
# register stays timed in every mode.
if {$mode eq "func"} {
    # In func the BIST engine holds its SRAM pins idle, so its registers launch nothing into the macros.
    set bist_registers [get_pins {u_bist.csb0*/CLK u_bist.csb1*/CLK u_bist.address_q*/CLK u_bist.write_bit*/CLK}]
    set_false_path -from $bist_registers -to $sram_inputs
} elseif {$mode eq "bist"} {
    # In bist the buffer controllers are empty and idle, so their registers launch nothing into the macros.
    set_false_path -from [get_pins u_buffer_*/CLK] -to $sram_inputs
}
