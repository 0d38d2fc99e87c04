# Picture of the ECO's rerouted nets and the register port's two reset synchronizers, drawn by OpenROAD's viewer

proc draw {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(SRAM_LEF)
    read_lef $::env(COLGROUP_LEF)
    read_def $::env(PICTURE_DEF)
    set block [ord::get_db_block]

    # Rerouted nets from the ECO's summary
    set nets {}
    set channel [open $::env(PICTURE_SUMMARY)]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^rerouted (\S+)$} $line -> name]} {
            lappend nets $name
        }
    }
    close $channel
    if {[llength $nets] == 0} {
        error "picture: no rerouted net in $::env(PICTURE_SUMMARY)"
    }

    # Macros, the synchronizers and the rerouted nets only
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    set colour 0
    foreach name $nets {
        select -type Net -name $name -highlight $colour
        incr colour
    }
    select -type Inst -name u_regport.u_port_reset.* -highlight $colour
    select -type Inst -name u_regport.u_ack_reset.* -highlight [incr colour]

    # Area round the rerouted wires, 40 um wider on every side
    set left 1e9
    set bottom 1e9
    set right -1e9
    set top -1e9
    foreach name $nets {
        set box [[$block findNet $name] getTermBBox]
        set left [expr {min($left, [ord::dbu_to_microns [$box xMin]])}]
        set bottom [expr {min($bottom, [ord::dbu_to_microns [$box yMin]])}]
        set right [expr {max($right, [ord::dbu_to_microns [$box xMax]])}]
        set top [expr {max($top, [ord::dbu_to_microns [$box yMax]])}]
    }
    set die [$block getDieArea]
    set left [expr {max([ord::dbu_to_microns [$die xMin]], $left - 40)}]
    set bottom [expr {max([ord::dbu_to_microns [$die yMin]], $bottom - 40)}]
    set right [expr {min([ord::dbu_to_microns [$die xMax]], $right + 40)}]
    set top [expr {min([ord::dbu_to_microns [$die yMax]], $top + 40)}]
    file delete $::env(PICTURE_PNG)
    save_image -area [list $left $bottom $right $top] -width 1600 $::env(PICTURE_PNG)
    if {![file exists $::env(PICTURE_PNG)]} {
        error "picture: no image written"
    }
}

if {[catch draw message]} {
    puts stderr $message
    exit 1
}
exit
