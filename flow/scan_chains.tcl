# Scan chains by clock domain, in chain order: clock and number of chains
# The counts follow each domain's flops (link 11,127, pixel 2,532, hclk 939), so that no chain is much longer
# than the mean of 456.
set scan_chain_clocks {
    link_clk 24
    pix_clk  6
    hclk     2
}
