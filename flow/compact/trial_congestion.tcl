# Congestion map of the compact top, drawn by OpenROAD's viewer

# The picture runs global routing on the clock tree's DEF with the flow's layers and adjustment, ahead of the
# flow's own global route and its repair, so that a floorplan whose route overflows is drawn too. The open router
# stops after ten rounds of rip-up, since on an overflowing trial its fifty rounds took over ten minutes.
# In the viewer an error would leave the session open, and its exit status is always 0. The drawing therefore
# runs under catch, and a failure leaves no picture behind for make's test to find.
proc draw {} {
    file delete $::env(PICTURE_PNG)
    source flow/top/settings.tcl

    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(SRAM_LEF)
    read_lef $::env(COLGROUP_LEF)
    read_def $::env(PICTURE_DEF)

    # Global route
    # The grid's straps run past the die edge, which the router reports once for every shape. A route that
    # overflows here is still drawn, so the overflow can be seen.
    suppress_message GRT 41
    set_routing_layers -signal $min_routing_layer-$max_routing_layer \
        -clock $clock_min_routing_layer-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
    global_route -allow_congestion -congestion_iterations 10 -verbose

    set grid [[ord::get_db_block] getGCellGrid]
    if {![grt::have_routes] || $grid eq "NULL"} {
        error "congestion: the global route left no routes"
    }

    # Macros, partitions and the heat map only
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing Layer All
    gui::set_heatmap Routing Direction All
    gui::set_heatmap Routing ShowLegend 1

    # Whole die, or the part of an area that lies on it, with a strip below for the caption
    set die [[ord::get_db_block] getDieArea]
    lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }] \
        left bottom right top
    set width 6000
    if {[info exists ::env(PICTURE_AREA)]} {
        lassign $::env(PICTURE_AREA) x0 y0 x1 y1
        set left [expr {max($left, $x0)}]
        set bottom [expr {max($bottom, $y0)}]
        set right [expr {min($right, $x1)}]
        set top [expr {min($top, $y1)}]
        set width 2400
    }
    set gcell [ord::dbu_to_microns [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]]
    set caption_height [expr {0.12 * ($top - $bottom)}]
    add_label -position [list [expr {$left + 0.01 * ($right - $left)}] [expr {$bottom - 0.5 * $caption_height}]] \
        -anchor "left center" -color white -size 14 \
        "eoc_top [file tail [file dirname $::env(PICTURE_DEF)]]: global-route congestion recomputed by the open\
        router on [file tail $::env(PICTURE_DEF)], usage over capacity per $gcell um GCell in the worse direction,\
        blocked tracks counted as used"

    save_image -area [list $left [expr {$bottom - $caption_height}] $right $top] -width $width $::env(PICTURE_PNG)
    if {![file exists $::env(PICTURE_PNG)] || [file size $::env(PICTURE_PNG)] == 0} {
        error "congestion: no image written"
    }

    # The image is written even where the heat map is empty, so its values are checked too.
    set dump [file tempfile dump_name]
    close $dump
    gui::dump_heatmap Routing $dump_name
    set dump [open $dump_name]
    set cells 0
    foreach line [lrange [split [read $dump] \n] 1 end] {
        if {[lindex [split $line ,] 4] > 0} {
            incr cells
        }
    }
    close $dump
    file delete $dump_name
    if {$cells == 0} {
        error "congestion: the heat map is empty"
    }
    puts "congestion: $cells GCells drawn with usage"
}

if {[catch draw message]} {
    puts stderr $message
    file delete $::env(PICTURE_PNG)
    exit 1
}
exit
