# eoc_top clock tree and repair at both corners

set corners {slow fast}
source flow/top/load.tcl
source flow/top/reports.tcl
source flow/top/sram_clocks.tcl
read_db $build/place.odb
set_mode flow
read_sdc_strict $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# SRAM clock pins off the tree
# The builder would put them on a tree of their own for macros, clocked well before the registers that serve
# them. They are hung on the register tree once it stands.
foreach group {0 1 2 3} {
    foreach pin {clk0 clk1} {
        [sram_pin $group $pin] disconnect
    }
}

# Clock tree
# The partitions' clk pins carry the insertion delay of their own trees (about 3 ns at the slow corner), and
# the builder balances their registers against the top's, which delays the top's branch by as much. Skew is
# bounded because the port budgets count from the mean arrival at the port registers.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# and2_0 has an npc notch 0.16 um inside its left edge, which broke npc.2 against its neighbours in the first
# routed layout. One free site on each side keeps them apart.
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1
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
    set sinks [expr {[llength [$net getITerms]] - 1}]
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

# SRAM clock pins on the register tree
# clk0 joins the leaf that clocks the buffer controller's write pointer, and clk1 the ungated register leaf
# nearest its pin. clk0 gets clock buffers of its own from beside the leaf's buffer to the pin, at most 150 um
# apart, and clk1 one beside the leaf's buffer, since a bare wire slowed the leaf's edges past the clock slew
# limit. More buffers on the way to clk1 made it later than the read capture can spare.
# clk1 then takes more clock buffers at the pin, one more until the read-capture registers' latest arrival is
# no later than clk1's earliest at both corners, with 50 ps to spare for routing. The capture clock then never
# trails the end of the read data. No ungated leaf comes as late as the capture registers, which sit behind the
# gates and their own buffers (about 1.2 ns at the slow corner), so about five buffers are needed. The leaf of
# the gates themselves can lie 1.4 mm from the pin, and a chain from there made clk1 late enough to cost the
# read capture its 1.25 ns of slack.
set clock_stages_limit 16
foreach group {0 1 2 3} {
    buffer_to_pin $group clk0 [clock_net_of "u_buffer_$group.write_pointer*"] $clock_pin_buffer $clock_pin_step
    lassign [centre_of_iterm [sram_pin $group clk1]] pin_x pin_y
    lassign [buffer_to_pin $group clk1 [nearest_leaf $pin_x $pin_y] $clock_pin_buffer Inf] stages
    while 1 {
        insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins "u_sram_$group.u_macro/clk1"] \
            -location [list $pin_x $pin_y] -buffer_name u_sram_${group}_clk1_buffer -net_name u_sram_${group}_clk1
        incr stages
        estimate_parasitics -placement
        set worst -inf
        foreach corner $corners {
            set worst [expr {max($worst, [lindex [capture_skew $group $corner] 2])}]
        }
        if {$worst <= -$capture_clock_margin} {
            break
        }
        if {$stages == $clock_stages_limit} {
            error "SRAM $group: clk1 still [format %.3f $worst] ns early after $stages clock buffers"
        }
    }
    puts [format "SRAM %d: clk1 behind %d clock buffers, capture clock %.3f ns before it" $group $stages \
        [expr {-$worst}]]
}
detailed_placement

# Port budgets after the tree
# The SDC counts the port delays from the mean clock arrival at the registers, which only exists now.
set ::clock_tree_built 1
read_sdc_strict $::env(TOP_SDC)
set_propagated_clock [all_clocks]
add_shift_mode

# Repair
estimate_parasitics -placement
report_stage cts_before_repair
repair_design
# Sizing and pin swaps alone meet setup here. With buffering, the repair went on after the clock was met, for
# the slack that it keeps in hand for the wires to come, and swapped 2,000 buffers for 4,900, which took the top
# over its cell ceiling.
repair_timing -setup -sequence {size swap}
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
check_constrained
check_supply_pins
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# Reports
estimate_parasitics -placement
report_stage cts
report_capture_skew cts $corners

write_db $build/cts.odb
write_def $build/cts.def
