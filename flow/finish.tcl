source flow/settings.tcl
source flow/route_settings.tcl

read_db $::env(INPUT).odb

# fill
filler_placement $fill_cells
global_connect
check_placement

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog -remove_cells $physical_cells $::env(OUTPUT).v
