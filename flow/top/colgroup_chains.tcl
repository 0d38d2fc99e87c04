# eoc_colgroup scan chains in shift order, traced on its routed layout

set build $::env(COLGROUP_BUILD)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_db $build/final.odb

set block [ord::get_db_block]
set buffer_masters {sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkdlybuf*
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
set inverter_masters {sky130_fd_sc_hd__inv_* sky130_fd_sc_hd__clkinv_*}

proc matches {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Scan data pins and scan_out ports behind a net, through the buffers and inverter pairs that repair put on it
proc scan_loads {net} {
    set found {}
    set nets [list [list $net 0]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets entry]
        lassign $entry net inverted
        foreach bterm [$net getBTerms] {
            if {!$inverted && [string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set through -1
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                if {!$inverted} {
                    lappend found $iterm
                }
            } elseif {[matches $inst $::buffer_masters]} {
                set through $inverted
            } elseif {[matches $inst $::inverter_masters]} {
                set through [expr {!$inverted}]
            }
            if {$through < 0} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [list [$output getNet] $through]
                }
            }
        }
    }
    return $found
}

set chains [open $build/scan_chains.txt w]
puts $chains "# chain position flop, in shift order from scan_in"
set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "chain $chain: [llength $loads] scan loads after position $position"
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                error "chain $chain ends at [$load getName]"
            }
            break
        }
        set inst [$load getInst]
        puts $chains "$chain $position [$inst getName]"
        incr position
        set net [[$inst findITerm Q] getNet]
    }
    lappend lengths $position
}
close $chains
puts "colgroup chains: [join $lengths {, }] flops"
