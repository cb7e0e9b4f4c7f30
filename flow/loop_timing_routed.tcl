# Packer loop on a routed database with its extracted parasitics, setup at the slow corner and hold at the fast one
source flow/settings.tcl
source flow/route_settings.tcl
source flow/corners.tcl

read_db $::env(INPUT).odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_thread_count $threads
foreach {corner rules} $corner_rules { read_spef -corner $corner $::env(INPUT).$corner.spef }

set state [get_cells $packer_state_patterns]
set setup [lindex [find_timing_paths -from $state -to $state -path_delay max -scene slow -sort_by_slack -group_path_count 1] 0]
set hold [lindex [find_timing_paths -from $state -to $state -path_delay min -scene fast -sort_by_slack -group_path_count 1] 0]
set figures [open $::env(OUTPUT).figures w]
puts $figures [format "packer_loop_setup_ns %.3f" [get_property $setup slack]]
puts $figures [format "packer_loop_hold_ns %.3f" [get_property $hold slack]]
puts $figures [format "packer_loop_cells %d" [expr {[llength [get_property $setup points]] / 2 - 1}]]
close $figures

report_checks -from $state -to $state -path_delay max -scene slow -fields {slew capacitance fanout} > $::env(OUTPUT)
report_checks -from $state -to $state -path_delay min -scene fast -fields {slew capacitance fanout} >> $::env(OUTPUT)
