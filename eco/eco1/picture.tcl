# Picture of the ECO's cells and wires on the SRAM row, drawn by OpenROAD's viewer

proc draw {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(SRAM_LEF)
    read_lef $::env(COLGROUP_LEF)
    read_def $::env(PICTURE_DEF)

    # Macros, the new cells and their nets only
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    select -type Net -name eco1_* -highlight 0
    select -type Inst -name eco1_* -highlight 1

    lassign $::env(PICTURE_AREA) left bottom right top
    file delete $::env(PICTURE_PNG)
    save_image -area [list $left $bottom $right $top] -width 2400 $::env(PICTURE_PNG)
    if {![file exists $::env(PICTURE_PNG)]} {
        error "picture: no image written"
    }
}

if {[catch draw message]} {
    puts stderr $message
    exit 1
}
exit
