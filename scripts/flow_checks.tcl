# Checks that stop the layout flow

# read_sdc that stops on a query that matches nothing
proc read_sdc_strict {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} {
        error "$file: $message"
    }
}

proc check_constrained {} {
    with_output_to_variable report {check_setup -unconstrained_endpoints -verbose}
    if {[regexp {[0-9]+ unconstrained endpoint} $report]} {
        puts $report
        error "unconstrained endpoints"
    }
}

# check_power_grid follows the shapes only, so a cell whose supply pins hang loose passes it
proc check_supply_pins {} {
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose] > 0} {
        error "[llength $loose] supply pins unconnected, for example [lrange $loose 0 4]"
    }
}

proc check_no_macros {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            error "no macro belongs here, found [$inst getName]"
        }
    }
}
