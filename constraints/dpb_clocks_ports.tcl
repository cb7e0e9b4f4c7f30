# Port budgets, design limits and clock crossings shared by every mode

source /opt/signoff/sdc.tcl

# drivers and loads
# A block view for the chip's top level is written without drivers, which the top gives itself.
if {![info exists ::block_view] || !$::block_view} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.010 [get_ports {tx_lane_words* pll_freq_word* scan_out*}]
set_load 0.020 [get_ports {ahb_rdata* ahb_readyout ahb_resp irq}]

# design limits
set_max_transition 0.75 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM has a typical view only, so its delays carry 10% either way instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
# late side of the same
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

# V-by-One handshake
# The panel drives vbo_lockn and vbo_htpdn with no clock, and each enters a sync_bit. They count from the
# pixel clock's edge, and the bound keeps the wire to the first stage within one pixel clock.
set vbo [get_ports {vbo_lockn vbo_htpdn}]
set_input_delay -clock pix_clk 0.0 $vbo
# asynchronous pins, bounded to one pixel clock
set_max_delay [get_property [get_clocks pix_clk] period] -ignore_clock_latency -from $vbo
# no hold on asynchronous pins
set_false_path -hold -from $vbo

# scan data, on the clock of each chain
source flow/scan_chains.tcl
set chain 0
foreach {clock count} $scan_chain_clocks {
    set outside [at_mean_arrival $clock]
    for {set last [expr {$chain + $count}]} {$chain < $last} {incr chain} {
        set_input_delay {*}$outside -max 10.0 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$outside -max 10.0 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
    }
}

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
    *u_config_load?request* *u_config_load?u_acknowledge_sync?stage*
    u_read_sched?u_link_catch?stage*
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
# config_load's stable word is copied when its request has passed a sync_bit and held until the
# acknowledge is back, so each word has a period of the faster clock to settle.
set_max_delay [faster hclk link_clk] -ignore_clock_latency -from [get_clocks hclk] -to $link_ends
# no hold between unrelated clocks
set_false_path -hold -from [get_clocks hclk] -to $link_ends

# crossings into pix_clk
# The frame base and the Mvid/Nvid mailbox are held until their toggle has passed a sync_bit, and the Gray
# row count moves one bit a cycle. The link reset clears the pixel side's catch of it at once, which is
# released on pix_clk, so that path only bounds the wire.
set_max_delay [faster link_clk pix_clk] -ignore_clock_latency -from [get_clocks link_clk] -to $pix_ends
# no hold between unrelated clocks
set_false_path -hold -from [get_clocks link_clk] -to $pix_ends
# config_load's stable word is copied when its request has passed a sync_bit.
set_max_delay [faster hclk pix_clk] -ignore_clock_latency -from [get_clocks hclk] -to $pix_ends
# no hold between unrelated clocks
set_false_path -hold -from [get_clocks hclk] -to $pix_ends

# crossings into hclk
# The MSA fields and performance counts are held for a request handshake, and status bits and config_load's
# acknowledge enter sync_bit. config_load's request and acknowledge synchronizer are cleared by their
# destination's reset, which only bounds the wire: neither changes on the hclk edge at which it lets go.
set_max_delay [faster link_clk hclk] -ignore_clock_latency -from [get_clocks link_clk] -to $hclk_ends
# no hold between unrelated clocks
set_false_path -hold -from [get_clocks link_clk] -to $hclk_ends
# Training state, the V-by-One pins and config_load's acknowledge enter sync_bit.
set_max_delay [faster pix_clk hclk] -ignore_clock_latency -from [get_clocks pix_clk] -to $hclk_ends
# no hold between unrelated clocks
set_false_path -hold -from [get_clocks pix_clk] -to $hclk_ends
