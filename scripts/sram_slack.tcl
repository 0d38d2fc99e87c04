# Setup slack into both ports of every SRAM and of its read capture, in func or bist at the slow corner

source scripts/flat_load.tcl
set required 1.25
set failures {}

proc tied {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        if {[get_property [get_cells -of_objects $driver] ref_name] eq "sky130_fd_sc_hd__conb_1"} {
            return 1
        }
    }
    return 0
}

set srams [get_cells -quiet u_sram_*.u_macro]
if {[llength $srams] != 4} {
    puts "FAIL [llength $srams] SRAMs found, not 4"
    exit 1
}

# Pin groups of each macro, timed in func and in bist. In bist the buffer controllers' paths are false and the
# BIST engine's are timed, in func the other way round.
set groups {
    write   {din0[*] addr0[*] csb0 web0 wmask0[*]}
    address {addr1[*] csb1}
}
array set labels {write "write side" address "read address" capture "read capture"}
set prefix [expr {$mode eq "bist" ? "bist_" : ""}]
set title [expr {$mode eq "bist" ? "bist " : ""}]

# In bist the inputs are timed from the BIST engine's own registers. Its select register steers the multiplexers
# in every mode and would give the same worst path in both, so it is left to the func run.
set from {}
if {$mode eq "bist"} {
    set engine {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {[string match u_bist.* $name] && ![string match u_bist.select* $name]} {
            lappend engine $pin
        }
    }
    if {[llength $engine] == 0} {
        puts "FAIL no register of the BIST engine found"
        exit 1
    }
    set from [list -from $engine]
}

foreach sram $srams {
    set name [get_full_name $sram]
    regexp {u_sram_([0-9])} $name -> group
    set slacks {}

    # Inputs of both ports
    # web0 and wmask0 are tied in the wrapper, so they carry no path and are listed instead.
    foreach {side patterns} $groups {
        set timed {}
        foreach pattern $patterns {
            set pins [get_pins -quiet $name/$pattern]
            if {[llength $pins] == 0} {
                puts "FAIL $name/$pattern not found"
                exit 1
            }
            foreach pin $pins {
                if {[tied $pin]} {
                    puts "tied [get_full_name $pin]"
                } else {
                    lappend timed $pin
                }
            }
        }
        set figure [expr {$side eq "address" ? "read_address" : $side}]
        lappend slacks $side [slack_figure sram_${prefix}${figure}_slack_$group \
            [worst_path_slack -path_delay max {*}$from -to $timed]]
        report_checks -path_delay max {*}$from -to $timed -format full_clock_expanded -fields {fanout cap slew} \
            > $out/sram_${prefix}${figure}_$group.txt
    }

    # Read capture, dout1 to the capture registers
    set read_pins [get_pins $name/dout1[*]]
    lappend slacks capture [slack_figure sram_${prefix}read_slack_$group \
        [worst_path_slack -path_delay max -through $read_pins]]
    report_checks -path_delay max -through $read_pins -format full_clock_expanded -fields {fanout cap slew} \
        > $out/sram_${prefix}read_$group.txt

    foreach {side slack} $slacks {
        if {$slack < $required} {
            lappend failures [format "SRAM %s %s%s %.3f ns" $group $title $labels($side) $slack]
        }
    }
}

# Verdict
if {[llength $failures] > 0} {
    puts "FAIL SRAM slack in $mode under $required ns: [join $failures {, }]"
    exit 1
}
puts "PASS SRAM slack in $mode at least $required ns into both ports and on every read capture"
