# Port budgets, design limits and clock crossings shared by every mode

source /opt/signoff/sdc.tcl

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {tx_lane_words* pll_freq_word* scan_out*}]
set_load 0.020 [get_ports {ahb_rdata* ahb_readyout ahb_resp irq}]

# design limits
set_max_transition 0.75 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM has a typical view only, so its delays carry 10% either way instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# DP symbols from the receive PHY
set link_outside [at_mean_arrival link_clk]
set_input_delay {*}$link_outside -max 3.3 [get_ports dp_symbols*]
set_input_delay {*}$link_outside -min 0.0 [get_ports dp_symbols*]

# lane words and frequency word
set pix_outside [at_mean_arrival pix_clk]
set_output_delay {*}$pix_outside -max 5.0 [get_ports tx_lane_words*]
set_output_delay {*}$pix_outside -min 0.0 [get_ports tx_lane_words*]
set_output_delay {*}$pix_outside -max 6.0 [get_ports pll_freq_word*]
set_output_delay {*}$pix_outside -min 0.0 [get_ports pll_freq_word*]

# AHB-Lite, interrupt and AHB reset
# hresetn is released on an hclk edge by the fabric and reaches the registers without a synchroniser, so its
# recovery is timed like any AHB input.
set hclk_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready hresetn}]
set ahb_outputs [get_ports {ahb_rdata* ahb_readyout ahb_resp irq}]
set_input_delay {*}$hclk_outside -max 11.0 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 11.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# crossing registers
# Every register that samples another clock's data is named here, with ? for the hierarchy separator.
set crossing_registers {
    {*?stage\[0\]*}
    u_engine_regs?matrix* u_engine_regs?in_offset* u_engine_regs?out_offset* u_engine_regs?depth*
    u_packer?hactive* u_packer?packing* u_packer?split_mode*
    u_parser?config_link_*
    u_parser?msa_copy*
    u_perf_monitor?perf_busy* u_perf_monitor?perf_pixels*
    u_clock_steer?gain* u_clock_steer?target_rows* u_clock_steer?trim*
    u_clock_steer?mailbox_mvid* u_clock_steer?mailbox_nvid*
    u_read_sched?depth* u_read_sched?hactive* u_read_sched?hstart* u_read_sched?hsync* u_read_sched?htotal*
    u_read_sched?mode* u_read_sched?start_rows* u_read_sched?vactive* u_read_sched?vsync* u_read_sched?vtotal*
    u_read_sched?base_left* u_read_sched?base_right*
    u_training?aln_cycles*
}

proc crossing_ends {clock} {
    set ends {}
    foreach cell [all_registers -clock $clock -cells] {
        set name [get_full_name $cell]
        foreach pattern $::crossing_registers {
            if {[string match $pattern $name]} {
                lappend ends $cell
                break
            }
        }
    }
    return $ends
}

set link_ends [crossing_ends link_clk]
set pix_ends [crossing_ends pix_clk]
set hclk_ends [crossing_ends hclk]

proc faster {clock other} {
    expr {min([get_property [get_clocks $clock] period], [get_property [get_clocks $other] period])}
}

# crossings into link_clk
# Configuration is held in hclk while its load pulse passes config_load, and the pixel side only reaches
# sync_bit. Each word must arrive within one clock of the faster side, so that it has settled when the pulse
# lands.
set_max_delay [faster hclk link_clk] -ignore_clock_latency -from [get_clocks hclk] -to $link_ends
set_false_path -hold -from [get_clocks hclk] -to $link_ends
set_max_delay [faster pix_clk link_clk] -ignore_clock_latency -from [get_clocks pix_clk] -to $link_ends
set_false_path -hold -from [get_clocks pix_clk] -to $link_ends

# crossings into pix_clk
# Held configuration, the frame base and the Mvid/Nvid mailbox wait for their pulse, and the Gray row count
# moves one bit a cycle, so each is bounded by the faster clock of the pair.
set_max_delay [faster link_clk pix_clk] -ignore_clock_latency -from [get_clocks link_clk] -to $pix_ends
set_false_path -hold -from [get_clocks link_clk] -to $pix_ends
set_max_delay [faster hclk pix_clk] -ignore_clock_latency -from [get_clocks hclk] -to $pix_ends
set_false_path -hold -from [get_clocks hclk] -to $pix_ends

# crossings into hclk
# Status returns through sync_bit, and the MSA fields and performance counts are held for a handshake.
set_max_delay [faster link_clk hclk] -ignore_clock_latency -from [get_clocks link_clk] -to $hclk_ends
set_false_path -hold -from [get_clocks link_clk] -to $hclk_ends
set_max_delay [faster pix_clk hclk] -ignore_clock_latency -from [get_clocks pix_clk] -to $hclk_ends
set_false_path -hold -from [get_clocks pix_clk] -to $hclk_ends

# config_load samples hresetn as data in the link and pixel domains. The port already carries the AHB budget
# of 11 ns, so the bound on its crossing is that budget plus one period of the destination.
proc alive_ends {ends} {
    lmap cell $ends { if {[string match {*alive_sync?stage\[0\]*} [get_full_name $cell]]} { set cell } else continue }
}
set_max_delay [expr {11.0 + [faster hclk link_clk]}] -ignore_clock_latency -from [get_ports hresetn] \
    -to [alive_ends $link_ends]
set_max_delay [expr {11.0 + [faster hclk pix_clk]}] -ignore_clock_latency -from [get_ports hresetn] \
    -to [alive_ends $pix_ends]
