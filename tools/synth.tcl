# Synthesis of one level from the RTL file list, at the slow corner

set top $env(DESIGN_TOP)
set netlist $env(SYNTH_NETLIST)
set reports $env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $env(THREADS)

# Kit
read_liberty $env(LIB_SLOW)
if {[info exists env(ADDITIONAL_LIBS)]} {
    foreach lib $env(ADDITIONAL_LIBS) {
        read_liberty $lib
    }
}
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)

# Cells that the layout or the scan swap can't take
set_dont_use $env(DONT_USE_CELLS)

# RTL
set parameters {}
if {[info exists env(RTL_PARAMETERS)]} {
    foreach setting $env(RTL_PARAMETERS) {
        lappend parameters -parameter $setting
    }
}
set boxes {}
if {[info exists env(SYNTH_BLACKBOXES)]} {
    foreach module $env(SYNTH_BLACKBOXES) {
        lappend boxes -blackbox $module
    }
}
read_rtl -top $top {*}$parameters {*}$boxes {*}$env(RTL_FILES)

# Registers stay as written, one cell per bit of the RTL, so that equivalence and sign-off pair them by name.
# Instantiated clock gates are kept as they are.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# Synthesis sees plain flops, but the layout swaps in scan twins, which cost each path about 0.2 ns, and adds
# real wires. A late derate 5% above the sign-off one leaves room for both.
set_timing_derate -late -cell_delay 1.10

synthesize

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 10 > $reports/synth_paths.txt
write_netlist $netlist
