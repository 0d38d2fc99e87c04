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

# Routing
set min_routing_layer met1
set max_routing_layer met5
