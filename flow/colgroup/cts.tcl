# eoc_colgroup clock tree and repair at both corners

source flow/colgroup/settings.tcl
source scripts/flow_checks.tcl
source flow/colgroup/reports.tcl
set build $::env(COLGROUP_BUILD)
set reports $build/reports
file mkdir $reports

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
define_corners slow fast
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner fast $::env(LIB_FAST)
read_db $build/place.odb
read_sdc_strict $::env(COLGROUP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Clock tree
# The builder trades skew for slack unless it is bounded. The port budgets count from the mean arrival at the
# port registers, so every register must stay close to it.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
repair_clock_nets

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# and2_0 has an npc notch 0.16 um inside its left edge, which breaks npc.2 against a neighbour whose npc
# reaches its own edge (o21ai_1 in the first routed layout). One free site on that side keeps them apart.
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
detailed_placement

# Small gated clocks
# The builder can leave a clock gate that drives ten registers or fewer without a buffer, and a clock net
# without a tree fails sign-off. One clock buffer after the gate is enough there.
set small_clock_nets 0
foreach inst [$block getInsts] {
    if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sinks [llength [$net getITerms]]
    incr sinks -1
    set has_tree 0
    foreach iterm [$net getITerms] {
        if {[string match sky130_fd_sc_hd__clkbuf* [[[$iterm getInst] getMaster] getName]]} {
            set has_tree 1
        }
    }
    if {$sinks <= 10 && !$has_tree} {
        insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [$net getName] \
            -buffer_name [$inst getName]_clock_buffer -net_name [$net getName]_buffered
        incr small_clock_nets
    }
}
puts "clock tree: $small_clock_nets small gated clocks buffered"
detailed_placement

# Port budgets after the tree
# The SDC counts the port delays from the mean clock arrival at the registers, which only exists now.
set ::clock_tree_built 1
read_sdc_strict $::env(COLGROUP_SDC)
set_propagated_clock [all_clocks]

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

# Scan enable tree
# scan_en reaches every scan flop and clock gate, so its pins must be spread over a buffer tree.
set scan_enable_nets 0
set scan_enable_widest 0
foreach net [$block getNets] {
    set pins 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            incr pins
        }
    }
    if {$pins > 0} {
        incr scan_enable_nets
        set scan_enable_widest [expr {max($scan_enable_widest, $pins)}]
    }
}
puts "scan_en: $scan_enable_nets nets of its tree, at most $scan_enable_widest pins on one"
if {$scan_enable_widest > $scan_enable_max_fanout} {
    error "scan_en: a net of its tree has $scan_enable_widest scan enable pins"
}

# Checks
global_connect
check_no_macros
check_constrained
check_power_grid -net VDD
check_power_grid -net VSS
check_supply_pins

# Reports
estimate_parasitics -placement
report_stage cts

write_db $build/cts.odb
write_def $build/cts.def
