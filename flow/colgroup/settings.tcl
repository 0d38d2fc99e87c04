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

# Routing
set min_routing_layer met1
set max_routing_layer met4
