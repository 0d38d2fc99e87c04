# ECO 1 cells

set csb_gate sky130_fd_sc_hd__or2_2
set enable_gate sky130_fd_sc_hd__and2b_1
set test_mode_buffer sky130_fd_sc_hd__buf_8
set pin_access_margin 0.0
set pin_access_layers {li1 met1}
