source flow/settings.tcl
source flow/views.tcl

read_db $::env(INPUT).odb
read_sdc $func_sdc
source flow/packer_loop.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads

# repair
# scan_en and test_mode are held by case analysis in the functional SDC, which would leave their nets
# unbuffered. They are freed here, so that scan_en gets its buffer tree over every scan flop.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# legal placement
# conb_1 next to some cells breaks the npc.2 rule, so it keeps one site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
improve_placement

# second round
# Legalizing and the chains' new SCD wires leave some nets over their slew and load limits, and the setup
# paths are repaired once against ideal clocks.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
