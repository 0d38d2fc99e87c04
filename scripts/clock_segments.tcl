# Clock insertion by segment, from the clk port to the latest register and to one register of each region

source scripts/flat_load.tcl

proc arrival {pin side} {
    set value [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $value]} {
        puts "FAIL no clock arrival at [get_full_name $pin]"
        exit 1
    }
    return $value
}

proc local_name {name} {
    regsub {^u_colgroup_[0-9]/} $name {}
}

# Segment of the clock path that a cell output belongs to
proc segment_of {instance cell} {
    set name [local_name $instance]
    set partition [regexp {^u_colgroup_[0-9]/} $instance]
    switch -regexp -matchvar match -- $name {
        {^clock_root$} { return trunk }
        {^clock_spine_(left|right)_([0-9]+)$} {
            return [expr {$partition ? "partition spine" : "spine [lindex $match 1] [lindex $match 2]"}]
        }
        {_pad_[0-9]+$} { return [expr {$partition ? "partition pad" : "pad"}] }
        {^clock_pin_} { return "pin buffer" }
        {^clock_branch_} { return branch }
        {^clock_tap_} { return tap }
        {^clock_leaf_} { return "gate leaf" }
        {^u_sram_[0-9]_clk} { return "SRAM clock buffer" }
        {^clkbuf_} { return tree }
    }
    if {[string match *sdlclkp* $cell]} {
        return "clock gate"
    }
    return other
}

# Register clock pins on clk, by region
# A partition's registers split into those behind a clock gate and those on the plain taps. The top's registers
# go by the tap or capture gate that they hang on, which the tree builder's names carry.
set regions [dict create]
set late [dict create]
foreach pin [get_pins -quiet [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins]] {
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
        continue
    }
    set driver ""
    foreach output [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set driver [local_name [get_full_name [get_cells -of_objects $output]]]
    }
    set name [get_full_name $cell]
    set gated [regexp {clock_leaf_[0-9]+} $driver]
    if {[regexp {^u_colgroup_([0-9])/} $name -> group]} {
        set region "partition $group, [expr {$gated ? {behind a gate} : {ungated}}]"
    } elseif {$gated && [regexp {^(u_sram_[0-9])\.} $name -> wrapper]} {
        set region "top, $wrapper read capture"
    } elseif {[regexp {(clock_tap_[a-z0-9]+)} $driver -> tap]} {
        set region "top, $tap"
    } else {
        set region "top, other"
    }
    dict lappend regions $region $pin
    dict set late $pin [arrival $pin max]
}
if {[dict size $late] == 0} {
    puts "FAIL no register on clk"
    exit 1
}

# Clock path of a register, launch side: each cell output from the clk port to its clock pin, with the
# partition's clk pin where the path enters one. A register that starts no timed path is skipped.
proc clock_path {pin} {
    set ends [find_timing_paths -from $pin -path_delay max]
    if {[llength $ends] == 0} {
        return {}
    }
    set points {}
    set through 0
    foreach point [lreverse [[[lindex $ends 0] path] pins]] {
        if {[get_property $point is_port]} {
            lappend points [list [get_full_name $point] port clk]
            continue
        }
        set instance [get_full_name [get_cells -of_objects $point]]
        if {!$through && [regexp {^(u_colgroup_[0-9])/} $instance -> partition]} {
            lappend points [list $partition/clk "" "partition clk pin"]
            set through 1
        }
        if {$point eq $pin} {
            lappend points [list [get_full_name $point] [get_property [get_cells -of_objects $point] ref_name] register]
            return $points
        }
        if {[get_property $point direction] eq "output"} {
            set cell [get_property [get_cells -of_objects $point] ref_name]
            lappend points [list [get_full_name $point] $cell [segment_of $instance $cell]]
        }
    }
    return {}
}

# First register of a ranked list that starts a timed path
proc first_with_path {pins} {
    foreach pin [lrange $pins 0 49] {
        set points [clock_path $pin]
        if {[llength $points] > 0} {
            return [list $pin $points]
        }
    }
    return {}
}

# Chosen registers: the latest of the die, then in each region the one nearest the region's mean late arrival
set ranked [lmap entry [lsort -real -decreasing -index 1 [lmap {pin value} $late {list $pin $value}]] {lindex $entry 0}]
set chosen [list [list "latest register" [first_with_path $ranked]]]
set statistics [dict create]
foreach region [lsort [dict keys $regions]] {
    set pins [dict get $regions $region]
    set values [lmap pin $pins {dict get $late $pin}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set statistics $region [list [llength $pins] $mean]
    set ranked [lmap entry [lsort -real -index 0 [lmap pin $pins {
        list [expr {abs([dict get $late $pin] - $mean)}] $pin
    }]] {lindex $entry 1}]
    lappend chosen [list $region [first_with_path $ranked] [llength $pins] $mean]
}

# With CLOCK_SEGMENTS_FROM set to another corner's table, the same registers are followed, so that the two
# corners can be compared segment by segment. This corner's own latest register is added if it differs.
if {[info exists ::env(CLOCK_SEGMENTS_FROM)]} {
    set own_latest [lindex $chosen 0]
    set chosen {}
    set handle [open [need_file $::env(CLOCK_SEGMENTS_FROM)]]
    foreach line [split [read $handle] "\n"] {
        if {![string match "chosen *" $line]} {
            continue
        }
        lassign $line - region name
        set pin [get_pins -quiet $name]
        set points [expr {[llength $pin] == 1 ? [clock_path $pin] : {}}]
        if {[llength $points] == 0} {
            puts "FAIL $region: no clock path to $name"
            exit 1
        }
        set item [list $region [list $pin $points]]
        if {[dict exists $statistics $region]} {
            lappend item {*}[dict get $statistics $region]
        }
        lappend chosen $item
    }
    close $handle
    if {[llength $chosen] == 0} {
        puts "FAIL no register chosen in $::env(CLOCK_SEGMENTS_FROM)"
        exit 1
    }
    if {[get_full_name [lindex $own_latest 1 0]] ne [get_full_name [lindex $chosen 0 1 0]]} {
        lappend chosen [lreplace $own_latest 0 0 "latest register at $corner"]
    }
}

# Kinds of segment in the summary, with their column labels
set kinds {trunk trunk spine spine pad top_pads "pin buffer" pin_buffer branch branch "partition clk pin" part_pin
    "partition spine" part_spine "partition pad" part_pads tap tap "clock gate" gate "gate leaf" gate_leaf tree tree
    register register other other}

# Report
set file [open $::env(CLOCK_SEGMENTS_FILE) w]
puts $file "# clk insertion by segment in ns after the edge at the clk port of eoc_top, $corner, $mode, flat,\
    extracted parasitics; early with the 0.95 derate, late with 1.05"
set summary {}
foreach item $chosen {
    lassign $item region found count mean
    if {[llength $found] == 0} {
        puts "FAIL $region: no register with a timed path"
        exit 1
    }
    lassign $found pin points
    puts $file ""
    if {$count ne ""} {
        puts $file [format "%s: %d registers, mean late arrival %.3f ns" $region $count $mean]
    } else {
        puts $file "$region of the die: [get_full_name $pin]"
    }
    puts $file [format "  %-62s %-28s %-20s %7s %7s %7s" point cell segment early late step]
    set previous 0.0
    set steps [dict create]
    set pads 0
    foreach point $points {
        lassign $point name cell segment
        set object [expr {$segment eq "clk" ? [get_ports $name] : [get_pins $name]}]
        set early [arrival $object min]
        set latest [arrival $object max]
        set step [expr {$latest - $previous}]
        set previous $latest
        puts $file [format "  %-62s %-28s %-20s %7.3f %7.3f %7.3f" $name [string map {sky130_fd_sc_hd__ {}} $cell] \
            $segment $early $latest $step]
        if {$segment eq "clk"} {
            continue
        }
        regsub {^spine (left|right) [0-9]+$} $segment spine kind
        if {$kind ni $kinds} {
            set kind other
        }
        dict set steps $kind [expr {([dict exists $steps $kind] ? [dict get $steps $kind] : 0.0) + $step}]
        if {[string match *pad $kind]} {
            incr pads
        }
    }
    lappend summary [list $region [get_full_name $pin] $early $latest $steps $pads]
    puts "FIGURE clock_segments_[string map {{ } _ , {}} $region]_late_$corner [format %.3f $latest]"
}


# Late arrival by kind of segment, one row per chosen register
puts $file ""
puts $file "Late arrival by kind of segment (ns): each column adds the steps that end at that kind of point"
set header [format "  %-34s" region]
foreach {kind label} $kinds {
    append header [format " %11s" $label]
}
puts $file "$header [format "%9s %7s %7s" pad_count early late]"
foreach row $summary {
    lassign $row region name early latest steps pads
    set line [format "  %-34s" $region]
    foreach {kind label} $kinds {
        if {[dict exists $steps $kind]} {
            append line [format " %11.3f" [dict get $steps $kind]]
        } else {
            append line [format " %11s" -]
        }
    }
    puts $file "$line [format "%9d %7.3f %7.3f" $pads $early $latest]"
}
puts $file ""
foreach row $summary {
    puts $file [list chosen [lindex $row 0] [lindex $row 1]]
}
close $file
puts "PASS clock segments $corner: [llength $summary] registers"
