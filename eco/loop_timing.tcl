# Packer loop timing on a synthesized netlist, before placement
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $views/$sram_master.lef
source flow/views.tcl

read_verilog $::env(NETLIST)
link_design $top
read_sdc $func_sdc

# No parasitics are read: wires count only by the pins they drive, so the figures compare netlists
# with each other and not with the placed report.
set report $::env(OUTPUT)
set figures [open $report.figures w]

# packer loop
set state [get_cells $packer_state_patterns]
set path [lindex [find_timing_paths -from $state -to $state -sort_by_slack -group_path_count 1] 0]
puts $figures [format "packer_loop_slack_ns %.3f" [get_property $path slack]]
# two points a cell, plus the start flop's clock and the end flop's data pin
puts $figures [format "packer_loop_cells %d" [expr {[llength [get_property $path points]] / 2 - 1}]]
puts $figures "packer_state_flops [llength $state]"

# worst loop path into each state register
foreach name {phase position left_remaining slot_left slot_right} {
    set ends [get_cells u_packer.$name*]
    set path [lindex [find_timing_paths -from $state -to $ends -sort_by_slack -group_path_count 1] 0]
    puts $figures [format "loop_slack_to_%s_ns %.3f" $name [get_property $path slack]]
}

# the split compare's side of the loop
set remaining [get_cells u_packer.left_remaining*]
set slot_right [get_cells u_packer.slot_right*]
set path [lindex [find_timing_paths -from $remaining -to $slot_right -sort_by_slack -group_path_count 1] 0]
puts $figures [format "left_remaining_to_slot_right_ns %.3f" [get_property $path slack]]

# packer cells
set packer_flops [lsearch -all -glob [lmap cell [all_registers -cells] {get_full_name $cell}] $packer_pattern]
puts $figures "packer_cells [llength [get_cells $packer_pattern]]"
puts $figures "packer_flops [llength $packer_flops]"
close $figures

report_checks -from $state -to $state -group_path_count 5 -format end > $report
report_checks -from $state -to $state -fields {fanout capacitance slew} >> $report
report_checks -from $remaining -to $slot_right -fields {fanout capacitance slew} >> $report
