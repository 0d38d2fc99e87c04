# Extracted parasitics of the database as it stands, from the extraction step's own session
#
# The router's own extraction read the coupling capacitance of long met5 wires at less than half of what
# sign-off's extraction reads on the same DEF with the same RC rules: on compact-13's net16268, 1,000 um from a
# clkbuf_16 across SRAM 2, 0.056 pF against 0.131 pF, with the same 0.21 pF to ground. The closing stage sized
# that net's driver on its own figure (0.43 ns), and sign-off found the pin at 0.508 ns, over the 0.5 ns limit,
# with two more like it. The compact top's closing stage and final database therefore write a DEF and take both
# corners' parasitics from scripts/extract.tcl, run by the extraction tool that tools/README.rst names.

proc extract_in_session {def slow fast log} {
    if {![info exists ::env(EXTRACT_RUN)] || $::env(EXTRACT_RUN) eq ""} {
        error "extract_in_session: EXTRACT_RUN is not set"
    }
    file delete -force $slow $fast
    write_def $def
    set settings [list EXTRACT_DEF=$def EXTRACT_SPEF_SLOW=$slow EXTRACT_SPEF_FAST=$fast \
        EXTRACT_RULES_SLOW=$::rc_rules_max EXTRACT_RULES_FAST=$::rc_rules_min]
    if {[catch {exec env {*}$settings {*}$::env(EXTRACT_RUN) scripts/extract.tcl > $log 2>@1} message]} {
        error "extract_in_session: the extraction failed, see $log: $message"
    }
    set text [read [set channel [open $log]]]
    close $channel
    if {![regexp {(?n)^extract: } $text] || ![file exists $slow] || [file size $slow] == 0
            || ![file exists $fast] || [file size $fast] == 0} {
        error "extract_in_session: no parasitics written, see $log"
    }
    file delete $def
}
