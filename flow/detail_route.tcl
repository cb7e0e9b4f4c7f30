source flow/settings.tcl
source flow/route_settings.tcl
source flow/corners.tcl

read_db $::env(INPUT).odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads

# The time limit ends a route that does not converge, with its violations left in the report for the checks.
set block [ord::get_db_block]
source flow/eco_reroute.tcl
set blocked [block_hidden_contacts [$block getNets]]
puts "detailed route: contacts blocked over [llength $blocked] li1 ports"
detailed_route -output_drc $::env(OUTPUT).drc {*}$route_args -verbose 1
unblock_contacts $blocked

write_db $::env(OUTPUT).odb
