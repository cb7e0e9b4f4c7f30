# Pins

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [$::block getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
    }
    return [lsort -dictionary -unique $names]
}

proc channel_span {column} {
    set west [expr {$::core_x + $column * ($::macro_width + $::channel_width)}]
    format "%.2f-%.2f" $west [expr {$west + $::channel_width}]
}

# Edge pins take every second met3 track, centred on the spine and running past it where they need more room.
proc spine_span {count} {
    set pitch [expr {2 * [microns [[[$::block getTech] findLayer $::pin_layer_horizontal] getPitch]]}]
    set half [expr {max($::spine_top - $::spine_bottom, 1.2 * $count * $pitch) / 2.0}]
    set middle [expr {($::spine_top + $::spine_bottom) / 2.0}]
    format "%.2f-%.2f" [expr {$middle - $half}] [expr {$middle + $half}]
}

# west: DP symbols along the spine, link clock and reset at the southwest corner
set_io_pin_constraint -pin_names [port_names {link_clk link_rst_n}] \
    -region left:[format "%.2f-%.2f" $core_y [expr {$core_y + $routing_strip}]]
set west [port_names {dp_symbols*}]
set_io_pin_constraint -pin_names $west -region left:[spine_span [llength $west]]

# east: lane words, frequency word, V-by-One handshake, pixel clock and reset
set east [port_names {tx_lane_words* pll_freq_word* vbo_* pix_clk pix_rst_n}]
set_io_pin_constraint -pin_names $east -region right:[spine_span [llength $east]]

# north: AHB spread over the channels, about 20 nets each
set ahb [port_names {ahb_* hclk hresetn irq}]
set share [expr {int(ceil([llength $ahb] / double([llength $ahb_channels])))}]
foreach column $ahb_channels {
    set_io_pin_constraint -pin_names [lrange $ahb 0 [expr {$share - 1}]] -region top:[channel_span $column]
    set ahb [lrange $ahb $share end]
}

# south: scan, spread over every channel
# Each domain's chains run west to east in slabs of its flops, so a chain's ports go to the channel under
# the middle of its slab, scan_in with scan_out. scan_en and test_mode feed the whole die from the middle.
source flow/scan_chains.tcl
set chains {}
set chain 0
foreach {clock count} $scan_chain_clocks {
    for {set slab 0} {$slab < $count} {incr slab} {
        lappend chains [list $chain [expr {($slab + 0.5) / $count}]]
        incr chain
    }
}
set columns [expr {$banks_per_row + 1}]
set south [dict create]
foreach entry [lsort -real -index 1 $chains] {
    lassign $entry chain middle
    set column [expr {min($columns - 1, int($middle * $columns))}]
    dict lappend south $column "scan_in\[$chain\]" "scan_out\[$chain\]"
}
dict lappend south [expr {$columns / 2}] scan_en test_mode
dict for {column names} $south {
    set_io_pin_constraint -pin_names $names -region bottom:[channel_span $column]
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
