source flow/settings.tcl
source flow/views.tcl

read_db $::env(INPUT).odb
read_sdc $func_sdc
source flow/packer_loop.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads

global_placement -timing_driven -density $place_density

write_db $::env(OUTPUT).odb
