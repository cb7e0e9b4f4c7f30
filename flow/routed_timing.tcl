source flow/settings.tcl
source flow/route_settings.tcl
source flow/corners.tcl

read_db $::env(INPUT).odb
set_thread_count $threads

# The parasitics are read before the constraints too, since the port budgets pick their reference register by
# the clock arrivals as the constraints are read. Without wires it came out another register than sign-off's, and
# a port path 0.6 ns apart.
foreach {corner rules} $corner_rules { read_spef -corner $corner $::env(INPUT).$corner.spef }
set ::clock_tree_built 1
set mode $::env(MODE)
read_sdc [dict get $mode_sdc $mode]
foreach {corner rules} $corner_rules { read_spef -corner $corner $::env(INPUT).$corner.spef }

# figures: setup at the slow corner, hold at the fast one, by clock
set figures [open $::env(OUTPUT).figures w]
foreach clock {link_clk pix_clk hclk} {
    foreach {scene delay name} {slow max setup fast min hold} {
        set path [lindex [find_timing_paths -path_group $clock -path_delay $delay -scene $scene -sort_by_slack -group_path_count 1] 0]
        if {$path eq ""} continue
        puts $figures [format "%s_%s_%s_ns %.3f" $name $mode $clock [get_property $path slack]]
    }
}
# every path group, the bounded crossings and the resets' recovery and removal included
puts $figures [format "setup_%s_all_ns %.3f" $mode [worst_slack -max -scene slow]]
# Hold over all groups is taken at both corners, since the reset ports' removal missed most at the slow one
# (run 050).
puts $figures [format "hold_%s_all_ns %.3f" $mode [tcl::mathfunc::min [worst_slack -min -scene slow] [worst_slack -min -scene fast]]]
puts $figures [format "tns_%s_ns %.3f" $mode [total_negative_slack -max]]
puts $figures [format "hold_tns_%s_ns %.3f" $mode [total_negative_slack -min]]
# the other two checks, which sign-off reports at every corner
puts $figures [format "fast_setup_%s_ns %.3f" $mode [worst_slack -max -scene fast]]
puts $figures [format "slow_hold_%s_ns %.3f" $mode [worst_slack -min -scene slow]]
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
puts $figures "unconstrained_$mode [regexp -all -line {^\s+\S+} $unconstrained]"
close $figures

report_checks -path_delay max -scene slow -group_path_count 5 -format end > $::env(OUTPUT)
report_checks -path_delay min -scene fast -group_path_count 5 -format end >> $::env(OUTPUT)
report_checks -path_delay max -scene slow -fields {slew capacitance fanout} >> $::env(OUTPUT)
report_checks -path_delay min -scene fast -fields {slew capacitance fanout} >> $::env(OUTPUT)
report_check_types -max_slew -max_capacitance -max_fanout >> $::env(OUTPUT)
check_setup -verbose >> $::env(OUTPUT)
