# Scan twins of every flip-flop

# The twins have two more pins, so the master can't be swapped in place. Each flop is rebuilt under its own name
# with its nets, SCE on scan_en and SCD tied low until the chains are stitched after global placement.
# A tie cell serves at most 32 flops of one module, so that it lands next to them and no tie net spans the die.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set flops_per_tie 32

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [[$inst getMaster] getName] -> plain]} {
        lappend flops [list [$inst getName] $inst sky130_fd_sc_hd__s$plain]
    }
}
set flops [lsort -index 0 $flops]

set tie_count 0
set tied 0
foreach flop $flops {
    lassign $flop name inst twin_name
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan swap: no scan twin $twin_name for $name"
    }

    # new tie every 32 flops, and wherever the module changes
    regexp {^([^.]*)} $name -> module
    if {$tied == 0 || $tied == $flops_per_tie || $module ne $tie_module} {
        set tie [odb::dbInst_create $block $tie_master scan_tie_$tie_count]
        set tie_low [odb::dbNet_create $block scan_tie_low_$tie_count]
        [$tie findITerm LO] connect $tie_low
        set tie_module $module
        set tied 0
        incr tie_count
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect $tie_low
    incr tied
}

puts "scan swap: [llength $flops] flops take their scan twins, $tie_count tie cells"
