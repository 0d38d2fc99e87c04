# Picture of a layout from its DEF

# In the viewer an error would leave the session open, so every step runs under catch and ends it.
proc draw {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_def $::env(PICTURE_DEF)

    # Cells only: the grid, taps and fill hide the placement
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false

    # The clock alone: the nets that match PICTURE_CLOCK, one highlight colour for each pattern in the order
    # given, with the signal wires and the cells left out
    set colour 0
    if {[info exists ::env(PICTURE_CLOCK)]} {
        gui::set_display_controls "Nets/Signal" visible false
        gui::set_display_controls "Instances/StdCells/*" visible false
        foreach pattern $::env(PICTURE_CLOCK) {
            select -type Net -name $pattern -highlight $colour
            incr colour
        }
    }

    # One highlight colour for each instance pattern, in the order given
    if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
        foreach pattern $::env(PICTURE_HIGHLIGHT) {
            select -type Inst -name $pattern -highlight $colour
            incr colour
        }
    }

    # Whole die, or the part of an area that lies on it
    set die [[ord::get_db_block] getDieArea]
    lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }] \
        left bottom right top
    if {[info exists ::env(PICTURE_AREA)]} {
        lassign $::env(PICTURE_AREA) x0 y0 x1 y1
        set left [expr {max($left, $x0)}]
        set bottom [expr {max($bottom, $y0)}]
        set right [expr {min($right, $x1)}]
        set top [expr {min($top, $y1)}]
    }
    set area [list $left $bottom $right $top]
    file delete $::env(PICTURE_PNG)
    save_image -area $area -width 2400 $::env(PICTURE_PNG)
    if {![file exists $::env(PICTURE_PNG)]} {
        error "picture: no image written"
    }
}

if {[catch draw message]} {
    puts stderr $message
    exit 1
}
exit
