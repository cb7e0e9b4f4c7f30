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

# assembly stage, into the data pins of the packer's output registers from link_clk. The reset
# recovery is left out, because its net is not buffered before placement.
set outputs [get_pins u_packer.pixel_*/D]
set path [lindex [find_timing_paths -from [get_clocks link_clk] -to $outputs -sort_by_slack -group_path_count 1] 0]
puts $figures [format "assembly_slack_ns %.3f" [get_property $path slack]]

# The queue stores each pixel's bank. The cone behind its stored bank bit 0 shows whether the ECO
# changes logic outside the packer: the base must already carry the parity as a signal.
set entry_bits 49
set bank_bit 30
set stored {}
foreach cell [get_cells u_queue.entry*] {
    if {[regexp {^u_queue\.entry\[([0-9]+)\]} [get_full_name $cell] -> index]
        && $index % $entry_bits == $bank_bit} {
        lappend stored $cell
    }
}
set data_pins [get_pins -of_objects $stored -filter "name == D"]
set cone [get_fanin -to $data_pins -only_cells]
set queue_cone [lsearch -all -inline -glob [lmap cell $cone {get_full_name $cell}] u_queue.*]
set starts [lsort -unique [lmap pin [get_fanin -to $data_pins -startpoints_only] {
    regsub {\[[0-9]+\].*$} [get_full_name $pin] {}
}]]
puts $figures "queue_bank0_flops [llength $stored]"
puts $figures "queue_bank0_cone_cells [expr {[llength $queue_cone] - [llength $stored]}]"
puts $figures "queue_bank0_start_groups [join $starts ,]"

# packer cells
set packer_flops [lsearch -all -glob [lmap cell [all_registers -cells] {get_full_name $cell}] $packer_pattern]
puts $figures "packer_cells [llength [get_cells $packer_pattern]]"
puts $figures "packer_flops [llength $packer_flops]"
close $figures

report_checks -from $state -to $state -group_path_count 5 -format end > $report
report_checks -from $state -to $state -fields {fanout capacitance slew} >> $report
report_checks -from $remaining -to $slot_right -fields {fanout capacitance slew} >> $report
report_checks -from [get_clocks link_clk] -to $outputs -fields {fanout capacitance slew} >> $report
