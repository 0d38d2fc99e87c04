# eoc_top layout settings, by stage

# Floorplan
set die_width 14080.0
set site unithd
set site_width 0.46
set row_height 2.72
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set colgroup_master eoc_colgroup

# Pins and power
set pin_layer met2

# Placement
set place_density 0.60

# Clock tree
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_delay_buffer sky130_fd_sc_hd__clkbuf_4
set clock_pin_buffer sky130_fd_sc_hd__clkbuf_8
set clock_pin_step 150.0
set capture_clock_margin 0.1
set clock_gate_pattern sky130_fd_sc_hd__sdlclkp_*
# Clock slew at register pins at the slow corner, which the tree builder keeps to 4/5 of: sign-off allows 150 ps
# at the typical corner, about 0.26 ns at the slow one
set clock_sink_slew 0.28
set clock_max_skew 0.3

# Clock spine (Clocks and modes in the plan): a root buffer at the clk pin, a trunk up the central block to the
# upper band, and a repeated spine each way along the band, on met5, to the partitions' clk pins. The far
# partitions hang on the spine's ends, the inner ones on a buffer of their own, and the top's registers on taps
# 880 um apart with the leaves of the tree builder below them. Taps and pins that arrive early are padded to the
# far partitions' registers.
set spine_buffer sky130_fd_sc_hd__clkbuf_16
set spine_pitch 1200.0
set spine_tap_width 880.0
set spine_layers met4-met5
# Spacing rule of the spine's segments. In the central block the router puts signal wires on met5 beside the
# spine, and their coupling raised the first segments' capacitance from 0.17 to 0.32 pF in sign-off's
# extraction, and their slew to 0.515 ns at ss (run top-signoff-6). Three times the spacing on met5 keeps the
# next track on each side free; twice on met4 for the ways down.
set spine_ndr_spacing {met4 *2 met5 *3}
set spine_pad sky130_fd_sc_hd__clkbuf_4
# The padding cell's delay at the slow corner over that at the fast one (its Liberty, at light load)
set spine_corner_ratio 2.75
# Weight of the fast corner's gap against the slow one's when taps are evened out
set spine_fast_weight 0.5
set spine_tolerance 0.1
set spine_rounds 32
# Slew at a partition's clk pin at which its view's clock tree path is read, in ns
set spine_pin_slew 0.2
set scan_enable_max_fanout 64
set hold_margin 0.1

# Routing
set min_routing_layer met1
set max_routing_layer met5
set clock_min_routing_layer met3
set routing_adjustment 0.0
set repair_margin 20
set diode_master sky130_fd_sc_hd__diode_2
set antenna_margin 30

# Fill
set decap_masters {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Extraction
set rc_rules_max $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules_min $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
