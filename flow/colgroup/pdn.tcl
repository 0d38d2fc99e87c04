# eoc_colgroup power grid: met1 rails, met4 straps that are also the power pins

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE -pins $power_pin_layer -starts_with POWER

# Rails
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins

# Straps
# One VDD and VSS pair every two column slots, in the gap between two pin groups, so that no via stack lands
# on a column pin and the bottom centre stays free for the bottom pins. The rails then carry current at most
# 110 um, which costs well under a millivolt.
set strap_width 1.6
set strap_pitch 220.0
set strap_offset 94.2
set strap_spacing 8.4
add_pdn_stripe -grid core_grid -layer $power_pin_layer -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -spacing $strap_spacing
add_pdn_connect -grid core_grid -layers [list met1 $power_pin_layer]

pdngen
