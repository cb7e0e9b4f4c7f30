source flow/settings.tcl
source flow/route_settings.tcl

read_db $::env(INPUT).odb
set_thread_count $threads

# Extraction takes sky130's own rules, the maximum for the slow corner and the minimum for the fast one.
foreach {corner rules} $corner_rules {
    extract_parasitics -ext_model_file $rules
    write_spef $::env(INPUT).$corner.spef
}
