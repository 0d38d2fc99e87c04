# Top scan segments stitched by location, each ahead of one partition chain

# Chain k runs from scan_in[k] through a segment of top flops into scan_in[k mod 4] of partition k div 4, and
# leaves that partition's scan_out[k mod 4] for scan_out[k]. The top flops are cut into sixteen segments of
# equal count in x order, so segment k lies under or beside the partitions that its chain reaches next. Inside
# a segment each flop is followed by the nearest one not yet taken, starting from the one nearest the chain's
# input pin.
set block [ord::get_db_block]
set chain_count 16
set partition_chains 4

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set used 1
            } elseif {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
            foreach input $inputs {
                drop_unloaded $input
            }
        }
    }
}

# Scan flops and partitions
set flops {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        lassign [centre_of [$inst getBBox]] x y
        lappend flops [list $x $y $inst]
    }
}
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $colgroup_master} {
        regexp {([0-3])$} [$inst getName] -> group
        lappend partitions [list $group $inst]
    }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] { lindex $entry 1 }]

# Partition chains, as traced on the routed partition
set colgroup_chains [dict create]
set source [open $::env(COLGROUP_BUILD)/scan_chains.txt r]
while {[gets $source line] >= 0} {
    if {[string match #* $line] || $line eq ""} {
        continue
    }
    lassign $line chain position flop
    dict lappend colgroup_chains $chain $flop
}
close $source
set partition_lengths [lmap local {0 1 2 3} { llength [dict get $colgroup_chains $local] }]

# Segment lengths
# Each segment makes up its partition chain's length to the same total, and the remainder goes to the first
# segments.
set total [expr {$flop_count + 4 * [tcl::mathop::+ {*}$partition_lengths]}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set local [expr {$chain % $partition_chains}]
    lappend lengths [expr {$total / $chain_count - [lindex $partition_lengths $local]}]
}
set spare [expr {$flop_count - [tcl::mathop::+ {*}$lengths]}]
for {set chain 0} {$spare != 0} {set chain [expr {($chain + 1) % $chain_count}]} {
    set step [expr {$spare > 0 ? 1 : -1}]
    lset lengths $chain [expr {[lindex $lengths $chain] + $step}]
    incr spare [expr {-$step}]
}

set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# chain position instance, in shift order from scan_in; partition flops as INSTANCE/FLOP"

set first 0
set totals {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $flops $first [expr {$first + [lindex $lengths $chain] - 1}]]
    incr first [lindex $lengths $chain]
    set partition [lindex $partitions [expr {$chain / $partition_chains}]]
    set local [expr {$chain % $partition_chains}]

    # Nearest-neighbour order from the input pin
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    lassign [centre_of [[lindex [$scan_in getBPins] 0] getBBox]] x y
    set order {}
    while {[llength $members] > 0} {
        set best 0
        set best_distance inf
        set index 0
        foreach flop $members {
            set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $members $best]
        set members [lreplace $members $best $best]
        lappend order [lindex $flop 2]
        lassign $flop x y
    }

    # scan_in[k], the segment, then the partition's chain
    set net [$scan_in getNet]
    set partition_in [$partition findITerm "scan_in\[$local\]"]
    $partition_in disconnect
    set position 0
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        set tie [$scan_data getNet]
        $scan_data disconnect
        $scan_data connect $net
        drop_unloaded $tie
        set net [net_of [$inst findITerm Q] "scan_net_[$inst getId]"]
        puts $chain_file "$chain $position [$inst getName]"
        incr position
    }
    $partition_in connect $net
    foreach flop [dict get $colgroup_chains $local] {
        puts $chain_file "$chain $position [$partition getName]/$flop"
        incr position
    }

    # The partition's scan_out[k mod 4] takes over scan_out[k] from the tie that held it low
    set partition_out [net_of [$partition findITerm "scan_out\[$local\]"] "scan_out_[$partition getName]_$local"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $partition_out
    if {$old ne "NULL"} {
        drop_unloaded $old
    }
    lappend totals $position
}
close $chain_file

set shortest [tcl::mathfunc::min {*}$totals]
set longest [tcl::mathfunc::max {*}$totals]
puts "scan stitch: 16 chains of $shortest to $longest flops, top segments of [join $lengths {, }]"
if {$longest > 1.1 * $shortest} {
    error "scan stitch: chain lengths $shortest to $longest differ by more than 10%"
}
