# Netlist with its scan chains, for the shift simulation
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $views/$sram_master.lef
read_def $::env(INPUT)

write_verilog $::env(OUTPUT)
