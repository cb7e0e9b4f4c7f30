# Settings of the clock tree and routing stages, which read flow/settings.tcl first

set fast_lib $::env(PDK_ROOT)/$::env(PDK)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

# clock tree
# The skew bound keeps the tree builder from spending skew on timing. Subtrees are levelled to within the
# tolerance by delay cells, picked by the delay that each adds at the slow corner.
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set trunk_inverter sky130_fd_sc_hd__clkinv_16
set gate_cell sky130_fd_sc_hd__sdlclkp_4
set clock_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_max_skew 0.3
set gate_copy_minimum 8
set tap_sinks 1100
set gate_sinks 300
set reset_trunk_cell sky130_fd_sc_hd__buf_16
set reset_group 48
set reset_reach 300.0
set sram_reach 60.0
set level_tolerance 0.08
set pad_delays {
    sky130_fd_sc_hd__clkdlybuf4s50_2 0.85
    sky130_fd_sc_hd__clkdlybuf4s25_2 0.45
    sky130_fd_sc_hd__clkdlybuf4s15_2 0.32
    sky130_fd_sc_hd__clkbuf_2        0.12
}
set pad_cells [dict keys $pad_delays]
set hold_margin 0.1
# Routed wires took 0.33 ns of link_clk setup slack beyond the tree stage's estimate (run 040), so setup is
# repaired to that much in hand before routing.
set setup_margin 0.3

# global route
# met3 and met4 carry no cell pins, so they keep half the reserve of met1 and met2, whose tracks the pins and rails
# partly take.
set route_adjustments {met1 0.2 met2 0.2 met3 0.1 met4 0.1}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30

# detailed route
set route_time_limit 3600

# fill and netlist
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set physical_cells [concat $fill_cells sky130_fd_sc_hd__tapvpwrvgnd_1]

# timing after routing
set mode_sdc {func constraints/dpb_func.sdc shift constraints/dpb_shift.sdc}
set rcx_rules $::env(PDK_ROOT)/$::env(PDK)/libs.tech/openlane/rules.openrcx.sky130A
set corner_rules [list slow $rcx_rules.max.calibre fast $rcx_rules.min.calibre]
set slow_corner_name ss_100C_1v60
set fast_corner_name ff_n40C_1v95

# repair on the routed design
# Sign-off's extraction reads routed slews about 4% above the flow's (0.759 against 0.730 ns on the worst pin), so
# the repair keeps 5% of each slew limit in hand.
set eco_setup_margin 0.05
set eco_slew_margin 5
set eco_hold_margin 0.03
set limit_round_loss 0.05
# Sign-off holds every register on a port path to within 0.5 ns of its clock's mean arrival over those
# registers. Registers further than this from the mean get a delay cell of their own on the clock pin.
set port_register_spread 0.35
