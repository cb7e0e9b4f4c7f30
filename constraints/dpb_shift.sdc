# Scan shift mode

if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }

# clocks
# Every clock runs at 25 MHz from the tester.
create_clock -name link_clk -period 40.0 [get_ports link_clk]
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# Shift holds scan_en high, so every flop takes SCD and the clock gates are open.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses reset_sync, so the reset ports reach every register of their domain.
set_case_analysis 1 [get_ports test_mode]

source constraints/dpb_clocks_ports.tcl

# resets from the tester
set_input_delay {*}$link_outside -max 10.0 [get_ports link_rst_n]
set_input_delay {*}$link_outside -min 0.0 [get_ports link_rst_n]
set_input_delay {*}$pix_outside -max 10.0 [get_ports pix_rst_n]
set_input_delay {*}$pix_outside -min 0.0 [get_ports pix_rst_n]
