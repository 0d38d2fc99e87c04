# eoc_colgroup layout settings, by stage

# Floorplan
set die_width 3500.0
set target_utilization 0.54
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Pins and power
set pin_layer met2
set power_pin_layer met4

# Placement
set place_density 0.62

# Clock tree
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_gate_pattern sky130_fd_sc_hd__sdlclkp_*
# Clock slew at register pins at the slow corner, which the tree builder keeps to 4/5 of: sign-off allows 150 ps
# at the typical corner, about 0.26 ns at the slow one
set clock_sink_slew 0.28
set clock_max_skew 0.15

# Clock spine (Clocks and modes in the plan): from the clk pin at the bottom centre, a driver for each half of
# the strip, one repeater a half at the spine pitch, and taps at even steps, each with the leaves of the tree
# builder below it. Taps that arrive early are padded to the latest.
set spine_buffer sky130_fd_sc_hd__clkbuf_16
set spine_leaf_buffer sky130_fd_sc_hd__clkbuf_16
set spine_pitch 875.0
set spine_taps 16
set spine_height_share 0.5
set spine_pad sky130_fd_sc_hd__clkbuf_4
# The padding cell's delay at the slow corner over that at the fast one (its Liberty, at light load)
set spine_corner_ratio 2.75
# Weight of the fast corner's gap against the slow one's when taps are evened out
set spine_fast_weight 0.5
set spine_tolerance 0.1
set spine_rounds 12
set scan_enable_max_fanout 64
set hold_margin 0.1

# Routing
set min_routing_layer met1
set max_routing_layer met4
set clock_min_routing_layer met3
set routing_adjustment 0.0
set diode_master sky130_fd_sc_hd__diode_2
set antenna_margin 30

# Fill
set decap_masters {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Extraction
set rc_rules_max $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules_nom $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set rc_rules_min $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
