# Layout settings by stage

# design and views
set top dpb_top
set platform $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $::env(PDK_ROOT)/$::env(PDK)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set views build/flow/views
set func_sdc constraints/dpb_func.sdc
set threads $::env(LAYOUT_THREADS)

# floorplan
# Utilization counts standard cells, taps and buffers over the core less macros, halos and routing strips. The
# netlist grows after the floorplan by the scan flops (counted exactly) and by taps and the repair buffers of
# placement (the growth share, as placed in run 043).
# The outline stands at 1.45:1, where the spine keeps about the base's horizontal tracks for each net that
# crosses it. At 1.5:1 its 552 um overflowed by 19,802 tracks even with split strap pairs (run 047).
set target_utilization 0.56
set aspect_ratio 1.45
# The outline stays that of release 1.2, which the sizing below gave from that release's netlist, so that
# the chip takes each later release with the same footprint, macros and pins. Its channels and core
# rows are therefore set here, and the sizing only reports what it would give.
set outline_channel 60.72
set outline_core_rows 741
set growth 0.167
set site unithd
set core_margin 10.0
set routing_strip 30.0
set minimum_channel 50.0
set macro_halo 10.0
set channel_density 15
set channel_mouth 30.0
set macro_grid 6.9
set macro_grid_offset 0.8
set row_height 2.72
set site_width 0.46

# bank b of the line buffer stands in row b / 6 (0 south) and column b % 6 (0 west)
set banks_per_row 6

# packer region, in the spine next to the first column of channels
set packer_pattern {u_packer.*}
set packer_spare 0.20
set packer_density 0.56

# pins
set pin_layer_horizontal met3
set pin_layer_vertical met2
set ahb_channels {1 2 3 4 5}

# power grid
set rail_width 0.48
set strap_width 1.6
# The two straps of a pair stand more than a gcell apart. Each strap's via stacks block met3 at every second
# rail only, and a gcell column that held both lost half its met3 tracks across the spine (run 046).
set strap_spacing 10.4
set met5_width 3.2
set met5_pitch 60.0
set met4_straps_per_column 2

# placement
set place_density 0.62
set port_register_reach 500.0
set signal_layers met1-met4
set clock_layers met3-met4

# spare cells
# A module of spare gates and flops stands on each channel's centre line at a quarter and three quarters of its
# length, and in two rows along the spine, in line with the channels and with the macros' middles. The mix
# follows the gate kinds that the netlist uses most, in the second size where the first drives under 25 fF at
# the slew limit, and a diode for the antenna rule of a net that a metal-only change routes.
set spare_spine_rows 2
set spare_gates {
    sky130_fd_sc_hd__inv_1         1
    sky130_fd_sc_hd__inv_4         1
    sky130_fd_sc_hd__buf_4         1
    sky130_fd_sc_hd__buf_8         1
    sky130_fd_sc_hd__nand2_2       2
    sky130_fd_sc_hd__nor2_2        2
    sky130_fd_sc_hd__a21oi_2       2
    sky130_fd_sc_hd__o21ai_2       2
    sky130_fd_sc_hd__xor2_2        1
    sky130_fd_sc_hd__mux2_2        1
    sky130_fd_sc_hd__dlygate4sd3_1 1
    sky130_fd_sc_hd__diode_2       1
}
# Each site moves to the emptiest box of a module's size within the window around its grid point.
set spare_window 40.0
set spare_bin 10.0
set spare_box_x 40.0
set spare_box_y 20.0
set spare_flop sky130_fd_sc_hd__sdfrtp_1
set spare_tie sky130_fd_sc_hd__conb_1
# The flops take the clock of most registers near the site. Where a second clock has a group of registers there
# too, the second flop takes it. A flop of a clock with no registers near would stretch that clock's tree.
set spare_clock_radius 100.0
set spare_clock_minimum 10

# scan
set first_stage_pattern {*.stage\[0\]*}
set scan_pairs {
    sky130_fd_sc_hd__dfxtp  sky130_fd_sc_hd__sdfxtp
    sky130_fd_sc_hd__dfrtp  sky130_fd_sc_hd__sdfrtp
    sky130_fd_sc_hd__dfstp  sky130_fd_sc_hd__sdfstp
    sky130_fd_sc_hd__dfrbp  sky130_fd_sc_hd__sdfrbp
    sky130_fd_sc_hd__dfsbp  sky130_fd_sc_hd__sdfsbp
    sky130_fd_sc_hd__dfbbn  sky130_fd_sc_hd__sdfbbn
    sky130_fd_sc_hd__dfbbp  sky130_fd_sc_hd__sdfbbp
    sky130_fd_sc_hd__dfrtn  sky130_fd_sc_hd__sdfrtn
    sky130_fd_sc_hd__dfxbp  sky130_fd_sc_hd__sdfxbp
    sky130_fd_sc_hd__edfxtp sky130_fd_sc_hd__sedfxtp
    sky130_fd_sc_hd__edfxbp sky130_fd_sc_hd__sedfxbp
}

# placed timing
# The packer's state loop: byte phase, pixel position and slot counts, which feed themselves every link cycle.
set packer_state_patterns {u_packer.phase* u_packer.position* u_packer.slot_left* u_packer.slot_right* u_packer.left_remaining*}
set packer_loop_slack 3.0
