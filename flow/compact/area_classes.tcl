# Standard-cell area of a routed top by class

# Counts what sign-off's cell_area_um2 counts: every CORE and CORE ANTENNACELL instance, so neither the macros
# nor fill, decap and tap cells. With AREA_SYNTH set to the synthesized netlist, each synthesized cell is counted
# at its synthesized master, and the scan twins and the later resizing get rows of their own.
source flow/top/load.tcl
read_db $::env(AREA_DB)

set block [ord::get_db_block]

proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc counted {inst} {
    expr {[[$inst getMaster] getType] in {CORE CORE_ANTENNACELL}}
}

proc sequential {master} {
    regexp {__(s?df|s?edf|s?dl[a-z]*clkp|dlx|dlr|dll)} [$master getName]
}

# Buffers that the flow inserted after synthesis. A net group is found by walking through them.
proc inserted_buffer {inst} {
    regexp {^(input|output|rebuffer|load_slew|max_cap|wire|split|hold|antbuf)[0-9]+$} [$inst getName]
}

# Unit of a name
# u_station_1_0.out_data[3] is unit u_station, and a name without hierarchy has none.
proc unit_of_name {name} {
    if {![regexp {^(u_[a-z_]+?)(_[0-9]+)*(\.|$)} $name -> unit] || ![string match *.* $name]} {
        return {}
    }
    return $unit
}

# Synthesized masters
set synthesized [dict create]
if {[info exists ::env(AREA_SYNTH)]} {
    set netlist [open $::env(AREA_SYNTH)]
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s+(sky130_fd_sc_hd__\S+)\s+\\?(\S+)\s+\($} $line -> master name]} {
            dict set synthesized [string map {[ \\[ ] \\]} $name] $master
        }
    }
    close $netlist
}

# Cells of the previous stage
# With AREA_BEFORE_DEF set to the DEF that the closing stage started from, the hold buffers that the closing stage
# added get rows of their own.
set before [dict create]
if {[info exists ::env(AREA_BEFORE_DEF)]} {
    set def [open $::env(AREA_BEFORE_DEF)]
    set in_components 0
    while {[gets $def line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set in_components 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
            dict set before $name 1
        }
    }
    close $def
}

# Register units reached by a gate's fan-out
# A gate named only by number belongs to the unit of the registers, macro pins or ports that its outputs reach
# through other gates. Inserted buffers are walked through, clock nets are not.
array set reached {}
proc fanout_units {inst} {
    if {[info exists ::reached($inst)]} {
        return $::reached($inst)
    }
    set ::reached($inst) {}
    set units {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set next [$load getInst]
            set unit [unit_of_name [$next getName]]
            if {[[$next getMaster] isBlock] || [sequential [$next getMaster]]} {
                if {$unit eq {}} {
                    set unit top
                }
                lappend units $unit
            } elseif {$unit ne {}} {
                lappend units $unit
            } else {
                lappend units {*}[fanout_units $next]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend units ports
        }
    }
    set ::reached($inst) $units
    return $units
}

proc gate_unit {inst} {
    set counts [dict create]
    foreach unit [fanout_units $inst] {
        dict incr counts $unit
    }
    if {[dict size $counts] == 0} {
        return unconnected
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

# Ends of an inserted buffer's net
# The root driver behind the chain of inserted buffers, and the loads beyond it, each as unit, instance and pin,
# or as port.
proc root_of {inst} {
    while {1} {
        set net {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                break
            }
        }
        if {$net eq {}} {
            return [list none {} {}]
        }
        foreach bterm [$net getBTerms] {
            return [list port {} [$bterm getName]]
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq {}} {
            return [list none {} {}]
        }
        set inst [$driver getInst]
        if {![inserted_buffer $inst]} {
            return [list [end_unit $inst] [$inst getName] [[$driver getMTerm] getName]]
        }
    }
}

proc loads_of {inst} {
    set ends {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            lappend ends [list port {} [$bterm getName]]
        }
        foreach load [$net getITerms] {
            set next [$load getInst]
            if {[$load isOutputSignal]} {
                continue
            }
            if {[inserted_buffer $next]} {
                lappend ends {*}[loads_of $next]
            } else {
                lappend ends [list [end_unit $next] [$next getName] [[$load getMTerm] getName]]
            }
        }
    }
    return $ends
}

proc end_unit {inst} {
    set unit [unit_of_name [$inst getName]]
    if {$unit eq {} && [string match u_colgroup_* [$inst getName]]} {
        return u_colgroup
    }
    if {$unit eq {}} {
        return [gate_unit $inst]
    }
    return $unit
}

# Net group of an inserted buffer
proc net_group {inst} {
    set root [root_of $inst]
    set loads [loads_of $inst]
    set ends [concat [list $root] $loads]
    set units [lsort -unique [lmap end $ends {lindex $end 0}]]
    set pins [lmap end $ends {lindex $end 2}]
    set names [lmap end $ends {lindex $end 1}]
    lassign $root root_unit root_name root_pin
    set load_pins [lsort -unique [lmap end $loads {lindex $end 2}]]

    if {$root_unit eq "port" && $root_pin eq "scan_en"} {
        return "scan_en"
    }
    if {[llength $load_pins] > 0 && [llength [lsearch -all -inline -not -regexp $load_pins {^(SCD|SCE|scan_.*)$}]] == 0} {
        return "scan chains"
    }
    if {"u_bist" in $units} {
        return "BIST"
    }
    if {[regexp {^(dout1|addr1|csb1)} $root_pin] || [lsearch -regexp $pins {^(addr1|csb1)}] >= 0
            || "u_ecc_checker" in [lmap end $loads {lindex $end 0}]
            || ($root_unit eq "u_sram" && [string match *capture* $root_name])} {
        return "read side"
    }
    if {"u_link_arbiter" in $units || "u_link_encoder" in $units || $root_unit eq "u_ecc_checker"
            || [lsearch -glob $names u_buffer_*.credits*] >= 0} {
        return "credits and dispatch"
    }
    if {"u_station" in $units || [lsearch -regexp $pins {^pkt_}] >= 0
            || [lsearch -regexp $pins {^(din0|addr0|wmask0|csb0|web0)}] >= 0} {
        return "packet buses and write side"
    }
    if {[lsearch -regexp $pins {^col_}] >= 0} {
        return "column bus"
    }
    if {[lsearch -regexp $pins {^(cfg_|scan_|test_mode|rst_n|reg_)}] >= 0
            || [llength [lsearch -all -inline -regexp $units {^u_(registers|regport|core_reset_sync)$}]] > 0} {
        return "configuration and resets"
    }
    if {[string match *inject* $root_name]} {
        return "error injection"
    }
    if {[llength $units] == 1} {
        return "within [lindex $units 0]"
    }
    return "others"
}

proc port_group {inst} {
    set ends [concat [list [root_of $inst]] [loads_of $inst]]
    foreach end $ends {
        if {[lindex $end 0] eq "port"} {
            set port [lindex $end 2]
            break
        }
    }
    switch -regexp -- $port {
        {^col_} {return "column bus"}
        {^link_} {return "links"}
        {^reg_} {return "register port"}
        {^(scan_|test_mode)} {return "scan and test"}
        default {return "clocks and resets"}
    }
}

# Classes
# A class is a label and a sort key. The first matching rule wins.
set classes [dict create]
proc add {class area} {
    dict update ::classes $class entry {
        if {![info exists entry]} {
            set entry {0 0.0}
        }
        lassign $entry count sum
        set entry [list [expr {$count + 1}] [expr {$sum + $area}]]
    }
}
proc add_area {class area} {
    dict update ::classes $class entry {
        if {![info exists entry]} {
            set entry {0 0.0}
        }
        lassign $entry count sum
        set entry [list $count [expr {$sum + $area}]]
    }
}

set db [ord::get_db]
set resized 0
foreach inst [$block getInsts] {
    if {![counted $inst]} {
        continue
    }
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    set area [master_area $master]

    # Antenna repair
    if {$master_name eq "sky130_fd_sc_hd__diode_2"} {
        if {[string match clock_*_diode_* $name]} {
            add "antenna diodes, clock spine" $area
        } else {
            add "antenna diodes, signal nets" $area
        }
        continue
    }
    if {[regexp {^(antbuf|antload)[0-9]+$} $name]} {
        add "antenna repeaters and load gates" $area
        continue
    }

    # Clock
    if {[string match clock_* $name] && [string match *_pad_* $name]} {
        add "clock spine padding" $area
        continue
    }
    if {[string match clock_* $name]} {
        add "clock spine" $area
        continue
    }
    if {[regexp {^u_sram_[0-9]+_clk[01]_buffer} $name]} {
        add "clock buffers at SRAM clock pins" $area
        continue
    }
    if {[string match clkbuf_* $name] || [string match *_clock_buffer $name]} {
        add "clock tree leaf buffers" $area
        continue
    }

    # Repair
    if {[regexp {^hold[0-9]+$} $name]} {
        set stage {}
        if {[dict size $before] > 0 && ![dict exists $before $name]} {
            set stage "closing stage, "
        }
        add "hold buffers, $stage[net_group $inst]" $area
        continue
    }
    if {[regexp {^(input|output)[0-9]+$} $name]} {
        set group [port_group $inst]
        set inserted [master_area [$db findMaster sky130_fd_sc_hd__buf_1]]
        add "port buffers, $group" $inserted
        if {$master_name ne "sky130_fd_sc_hd__buf_1"} {
            if {[regexp {__(dlygate|clkdlybuf)} $master_name]} {
                add_area "port buffers resized to delay cells" [expr {$area - $inserted}]
            } else {
                add_area "port buffers resized" [expr {$area - $inserted}]
            }
        }
        continue
    }
    if {[inserted_buffer $inst]} {
        add "repair buffers, [net_group $inst]" $area
        continue
    }
    if {[regexp {^remap[0-9]+$} $name]} {
        add "remapped gates of the timing repair" $area
        continue
    }
    if {[regexp {^eco[0-9]+_} $name]} {
        add "gates of ECO 1" $area
        continue
    }
    if {$master_name eq "sky130_fd_sc_hd__conb_1"} {
        add "tie cells" $area
        continue
    }

    # Synthesized logic
    set unit [unit_of_name $name]
    if {$unit eq {}} {
        set unit [gate_unit $inst]
    }
    set class "synthesized, $unit"
    if {![dict exists $synthesized $name]} {
        add $class $area
        continue
    }
    set original [$db findMaster [dict get $synthesized $name]]
    set original_area [master_area $original]
    add $class $original_area
    set twin_area $original_area
    if {[regexp {^sky130_fd_sc_hd__(df.*)$} [$original getName] -> plain]
            && [string match sky130_fd_sc_hd__sdf* $master_name]} {
        set twin_area [master_area [$db findMaster sky130_fd_sc_hd__s$plain]]
        add_area "scan twins of synthesized flops" [expr {$twin_area - $original_area}]
    }
    if {$area != $twin_area} {
        add_area "resizing of synthesized cells" [expr {$area - $twin_area}]
        incr resized
    }
}

# Table
set total_count 0
set total_area 0.0
puts [format "%-52s %8s %12s" class count area_um2]
foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] count area
    puts [format "%-52s %8d %12.1f" $class $count $area]
    incr total_count $count
    set total_area [expr {$total_area + $area}]
}
puts [format "%-52s %8d %12.1f" total $total_count $total_area]
if {[dict size $synthesized] > 0} {
    puts "synthesized cells resized since synthesis: $resized"
}
