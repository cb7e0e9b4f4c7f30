source flow/settings.tcl
source flow/views.tcl

read_db $::env(INPUT).odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_thread_count $threads

# A trial global route of the placed design, for congestion at the channels and macro edges only.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.2
global_route -congestion_report_file $::env(OUTPUT).congestion -allow_congestion -verbose
