# Scan twins of every flip-flop

# The twins have two more pins, so the master can't be swapped in place. Each flop is rebuilt under its own name
# with its nets, SCE on scan_en and SCD on one tie-low net, which the chain stitching replaces later.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set tie_low [odb::dbNet_create $block scan_tie_low]
set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] scan_tie]
[$tie findITerm LO] connect $tie_low

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [[$inst getMaster] getName] -> plain]} {
        lappend flops $inst sky130_fd_sc_hd__s$plain
    }
}

foreach {inst twin_name} $flops {
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan swap: no scan twin $twin_name for [$inst getName]"
    }
    set name [$inst getName]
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
}

puts "scan swap: [expr {[llength $flops] / 2}] flops take their scan twins"
