# Extracted parasitics of a DEF at the slow and fast corners, in a session of their own
#
# Reads the technology, cell, SRAM and partition LEFs and the DEF named in the environment, and writes one SPEF
# per corner with the kit's RC rules of that corner: EXTRACT_DEF, EXTRACT_SPEF_SLOW, EXTRACT_SPEF_FAST,
# EXTRACT_RULES_SLOW, EXTRACT_RULES_FAST. Any missing input stops the session with an error.

foreach name {TECH_LEF CELL_LEF SRAM_LEF COLGROUP_LEF EXTRACT_DEF EXTRACT_SPEF_SLOW EXTRACT_SPEF_FAST
              EXTRACT_RULES_SLOW EXTRACT_RULES_FAST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "extract: $name is not set"
    }
}
foreach name {TECH_LEF CELL_LEF SRAM_LEF COLGROUP_LEF EXTRACT_DEF EXTRACT_RULES_SLOW EXTRACT_RULES_FAST} {
    if {![file readable $::env($name)]} {
        error "extract: $name names $::env($name), which can't be read"
    }
}

foreach name {TECH_LEF CELL_LEF SRAM_LEF COLGROUP_LEF} {
    read_lef $::env($name)
}
read_def $::env(EXTRACT_DEF)

foreach corner {SLOW FAST} {
    extract_parasitics -ext_model_file $::env(EXTRACT_RULES_$corner)
    write_spef $::env(EXTRACT_SPEF_$corner)
}
puts "extract: [llength [[ord::get_db_block] getNets]] nets, $::env(EXTRACT_SPEF_SLOW) and $::env(EXTRACT_SPEF_FAST)"
