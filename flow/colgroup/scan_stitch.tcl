# Scan chains stitched by location

# Chain q takes the q-th quarter of the scan flops counted from the left, so the four lengths differ by one at
# most. Each chain enters at the bottom centre, runs out along the lower half of its quarter and comes back along
# the upper half, in bins of 10 um whose flops are taken in alternating y order.
set block [ord::get_db_block]
set chain_count 4
set bin_width 10.0
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

set flops {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst]
    }
}
set flops [lsort -real -index 0 $flops]
set flop_count [llength $flops]

# Orders flops along x, outward from the centre or inward to it, snaking in y within each bin
proc snake {flops outward centre bin_width} {
    set keyed {}
    foreach flop $flops {
        set distance [expr {abs([lindex $flop 0] - $centre)}]
        set bin [expr {int($distance / $bin_width)}]
        if {!$outward} {
            set bin [expr {-$bin}]
        }
        set y [lindex $flop 1]
        if {$bin % 2} {
            set y [expr {-$y}]
        }
        lappend keyed [list $bin $y $flop]
    }
    lmap entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] { lindex $entry 2 }
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Removes a net that nothing reads any more, with its driver when that drives nothing else
proc drop_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
}

set centre [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2.0}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set members [lrange $flops $first $last]

    set lower {}
    set upper {}
    foreach flop $members {
        if {[lindex $flop 1] < $die_height / 2} {
            lappend lower $flop
        } else {
            lappend upper $flop
        }
    }
    set order [concat [snake $lower 1 $centre $bin_width] [snake $upper 0 $centre $bin_width]]

    # A chain must not end on a synchronizer's first stage
    if {[string match *stage1* [[lindex $order end 2] getName]]} {
        set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach flop $order {
        set inst [lindex $flop 2]
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [net_of [$inst findITerm Q] "scan_net_[$inst getId]"]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old ne "NULL"} {
        drop_unloaded $old
    }
    lappend lengths [llength $order]
}

# The tie that held SCD low until now
drop_unloaded [$block findNet scan_tie_low]

puts "scan stitch: $chain_count chains of [join $lengths {, }] flops"
