source flow/settings.tcl
source flow/views.tcl

read_db $::env(INPUT).odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set report $::env(OUTPUT)
set figures [open $report.figures w]

# worst slack by clock
foreach clock {link_clk pix_clk hclk} {
    set path [lindex [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1] 0]
    set slack [get_property $path slack]
    puts $figures [format "wns_%s_ns %.3f" $clock [expr {min(0.0, $slack)}]]
    puts $figures [format "slack_%s_ns %.3f" $clock $slack]
}
puts $figures [format "tns_ns %.3f" [total_negative_slack -max]]
puts $figures [format "hold_ns %.3f" [worst_slack -min]]

# Crossings that the SDC leaves unnamed stay in their capture clock's group, so they show here.
set unnamed 0
foreach clock {link_clk pix_clk hclk} {
    foreach other {link_clk pix_clk hclk} {
        if {$other eq $clock} continue
        incr unnamed [llength [find_timing_paths -path_group $clock -from [get_clocks $other] \
            -group_path_count 1000 -endpoint_path_count 1]]
    }
}
puts $figures "unnamed_crossings $unnamed"

# packer loop
set state [get_cells $packer_state_patterns]
set path [lindex [find_timing_paths -from $state -to $state -sort_by_slack -group_path_count 1] 0]
puts $figures [format "packer_loop_slack_ns %.3f" [get_property $path slack]]
close $figures

report_checks -path_group link_clk -group_path_count 10 -format end > $report
report_checks -path_group pix_clk -group_path_count 10 -format end >> $report
report_checks -path_group hclk -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} >> $report
report_checks -from $state -to $state -fields {fanout capacitance slew} >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report
