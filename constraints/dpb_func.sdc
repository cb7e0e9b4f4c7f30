# Functional mode

if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }

# clocks
create_clock -name link_clk -period 9.259 [get_ports link_clk]
create_clock -name pix_clk -period 12.5 [get_ports pix_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.278 [get_clocks link_clk]
set_clock_uncertainty -setup 0.375 [get_clocks pix_clk]
set_clock_uncertainty -setup 0.600 [get_clocks hclk]
set_clock_uncertainty -hold 0.050 [all_clocks]
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# Scan is off in functional mode, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so resets pass through reset_sync.
set_case_analysis 0 [get_ports test_mode]

source constraints/dpb_clocks_ports.tcl

# scan data
# scan_in only reaches SCD pins, which the scan mux passes over while scan_en is low. Hold is kept.
set_false_path -setup -from [get_ports scan_in*]
# scan_out only carries each chain's last flop to the tester, and nothing reads it in this mode.
set_false_path -setup -to [get_ports scan_out*]

# resets
# The link and pixel resets are asserted without a clock and only clear their reset_sync; release is timed
# from the synchroniser. The bound keeps the assertion within one clock of its domain.
set link_reset [get_ports link_rst_n]
set_input_delay -clock link_clk 0.0 $link_reset
# assertion within one link clock
set_max_delay 9.259 -ignore_clock_latency -from $link_reset
# no hold on an asynchronous assertion
set_false_path -hold -from $link_reset
set pix_reset [get_ports pix_rst_n]
set_input_delay -clock pix_clk 0.0 $pix_reset
# assertion within one pixel clock
set_max_delay 12.5 -ignore_clock_latency -from $pix_reset
# no hold on an asynchronous assertion
set_false_path -hold -from $pix_reset
