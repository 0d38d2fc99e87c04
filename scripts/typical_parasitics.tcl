# Extracted parasitics of a DEF with the kit's nominal RC rules, for power at the typical corner

foreach name {TECH_LEF CELL_LEF TYPICAL_DEF TYPICAL_RULES TYPICAL_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "typical_parasitics: $name is not set"
    }
}
set lefs [list $::env(TECH_LEF) $::env(CELL_LEF)]
if {[info exists ::env(TYPICAL_MACRO_LEFS)]} {
    lappend lefs {*}$::env(TYPICAL_MACRO_LEFS)
}
foreach path [concat $lefs [list $::env(TYPICAL_DEF) $::env(TYPICAL_RULES)]] {
    if {![file readable $path]} {
        error "typical_parasitics: $path can't be read"
    }
}

foreach lef $lefs {
    read_lef $lef
}
read_def $::env(TYPICAL_DEF)

extract_parasitics -ext_model_file $::env(TYPICAL_RULES)
write_spef $::env(TYPICAL_SPEF)
puts "typical_parasitics: [llength [[ord::get_db_block] getNets]] nets into $::env(TYPICAL_SPEF)"
