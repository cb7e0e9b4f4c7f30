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

# Scan is off in functional mode: the clock gates follow their enables and resets pass through reset_sync.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/dpb_clocks_ports.tcl

# scan chain ends
# The chain outputs only carry data for the tester in shift mode, where dpb_shift.sdc times them. In this mode
# nothing reads them.
set_false_path -to [get_ports scan_out*]

# asynchronous inputs
# The panel drives vbo_lockn and vbo_htpdn with no clock, and each enters a sync_bit. The bound keeps the wire to
# the first stage within one pixel clock.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {vbo_lockn vbo_htpdn}]
set_false_path -hold -from [get_ports {vbo_lockn vbo_htpdn}]

# The link and pixel resets are asserted without a clock and only clear their reset_sync; release is timed from
# the synchroniser. The bound keeps the assertion within one clock of its domain.
set_max_delay 9.259 -ignore_clock_latency -from [get_ports link_rst_n]
set_false_path -hold -from [get_ports link_rst_n]
set_max_delay 12.5 -ignore_clock_latency -from [get_ports pix_rst_n]
set_false_path -hold -from [get_ports pix_rst_n]
