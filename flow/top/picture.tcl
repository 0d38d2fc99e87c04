# Picture of a DEF of eoc_top, drawn by OpenROAD's viewer

# In the viewer an error would leave the session open, so the drawing runs under catch and ends it.
proc draw {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(SRAM_LEF)
    read_lef $::env(COLGROUP_LEF)
    read_def $::env(PICTURE_DEF)

    # Cells and macros only, since the grid, taps and fill hide the placement
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false

    if {[info exists ::env(PICTURE_CLOCK)]} {
        # The clock spine alone: its nets over the die, with the signal wires and cells left out
        gui::set_display_controls "Nets/Signal" visible false
        gui::set_display_controls "Nets/Clock" visible false
        gui::set_display_controls "Instances/StdCells/*" visible false
        set colour 0
        foreach pattern {clock_root_net clock_spine_*_net clock_pin_*_net clock_tap_*_net} {
            select -type Net -name $pattern -highlight $colour
            incr colour
        }
    } else {
        # The central units, the buffer controllers and the stations in colours of their own
        set colour 0
        foreach pattern {u_ecc_checker.* u_link_* u_bist.* u_regis* u_buffer_* u_station_*} {
            select -type Inst -name $pattern -highlight $colour
            incr colour
        }
    }

    # Whole die, or the part of an area that lies on it. The die is 23 times wider than tall, so the whole of it
    # takes a wide picture.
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
    file delete $::env(PICTURE_PNG)
    save_image -area [list $left $bottom $right $top] -width $width $::env(PICTURE_PNG)
    if {![file exists $::env(PICTURE_PNG)]} {
        error "picture: no image written"
    }
}

if {[catch draw message]} {
    puts stderr $message
    exit 1
}
exit
