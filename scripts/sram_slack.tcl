# Setup slack of the SRAM write side and read capture in func at the slow corner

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

foreach sram $srams {
    set name [get_full_name $sram]
    regexp {u_sram_([0-9])} $name -> group

    # Write side, port 0
    # web0 and wmask0 are tied in the wrapper, so they carry no path and are listed instead.
    set write_pins {}
    foreach pattern {din0[*] addr0[*] csb0 web0 wmask0[*]} {
        set pins [get_pins -quiet $name/$pattern]
        if {[llength $pins] == 0} {
            puts "FAIL $name/$pattern not found"
            exit 1
        }
        foreach pin $pins {
            if {[tied $pin]} {
                puts "tied [get_full_name $pin]"
            } else {
                lappend write_pins $pin
            }
        }
    }
    set write [slack_figure sram_write_slack_$group [worst_path_slack -path_delay max -to $write_pins]]
    report_checks -path_delay max -to $write_pins -format full_clock_expanded -fields {fanout cap slew} \
        > $out/sram_write_$group.txt

    # Read capture, dout1 to the capture registers
    set read_pins [get_pins $name/dout1[*]]
    set read [slack_figure sram_read_slack_$group [worst_path_slack -path_delay max -through $read_pins]]
    report_checks -path_delay max -through $read_pins -format full_clock_expanded -fields {fanout cap slew} \
        > $out/sram_read_$group.txt

    foreach {side slack} [list write $write read $read] {
        if {$slack < $required} {
            lappend failures [format "SRAM %s %s side %.3f ns" $group $side $slack]
        }
    }
}

# Verdict
if {[llength $failures] > 0} {
    puts "FAIL SRAM slack under $required ns: [join $failures {, }]"
    exit 1
}
puts "PASS SRAM slack at least $required ns on every write and read-capture path"
