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
detailed_route -output_drc $::env(OUTPUT).drc -bottom_routing_layer met1 -top_routing_layer met4 \
    -droute_time_limit $route_time_limit -verbose 1

write_db $::env(OUTPUT).odb
