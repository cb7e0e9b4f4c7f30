# Scan chains by clock domain, in chain order: clock and number of chains
set scan_chain_clocks {
    link_clk 24
    pix_clk  5
    hclk     3
}
