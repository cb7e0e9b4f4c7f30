# Scan chains by clock domain, in chain order: clock and number of chains
# The counts follow each domain's flops at seven engines (link 11,766, pixel 2,532, hclk 939), which keeps
# the longest chain at 491 flops against a mean of 476.
set scan_chain_clocks {
    link_clk 24
    pix_clk  6
    hclk     2
}
