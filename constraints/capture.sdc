# eoc_top, scan capture

# A capture cycle sits between two shifts: test_mode stays 1 and scan_en falls for one or more edges of the scan
# clock on clk. The register port's side then runs on clk through its clock mux, and the reset synchronizers are
# bypassed, so the paths between the port side and the core are paths of one clock with setup and hold.

# Clock
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Test mode stays on through the whole scan test
set_case_analysis 1 [get_ports test_mode]
# scan_en gets no case analysis. It falls after the last shift edge and rises again after the capture edges, and
# its paths to every scan flop's select and every clock gate's test enable are timed from the port like any
# other input. With it free the shift paths through the flops' scan inputs are timed here as well.

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# SRAM
# The macro has a typical view only, so its delays get 10% each way in place of the 5%.
set sram_cell [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram_cell
set_timing_derate -late -cell_delay 1.10 $sram_cell

# The view limits address and mask slew to 0.04 ns, which no cell of the kit can drive, and the layout reads a copy
# without it. The design is held to the 0.5 ns that the view allows on the macro's other inputs.
set_max_transition 0.5 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets
# Every port at half the scan period against clk, as in shift. reg_clk is not a clock here, because the clock mux
# passes clk to the port side, and the port's inputs are timed against clk like the rest.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set capture_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max 25.0 $capture_inputs
set_input_delay {*}$outside -min 0.0 $capture_inputs
set_output_delay {*}$outside -max 25.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
