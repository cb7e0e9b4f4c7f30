# Netlist of a placed or routed database, and a copy without the scan outputs for the equivalence check
read_db $::env(INPUT)
set block [ord::get_db_block]

write_verilog $::env(OUTPUT)

# The RTL ties scan_out to 0 and the stitched chains drive it here, so the copy loses the ports. Their nets stay
# as plain wires on the last flop of each chain.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $::env(COPY)
