# Netlist of a placed or routed database, and a copy without the scan outputs and spare cells for the equivalence check
read_db $::env(INPUT)
set block [ord::get_db_block]

write_verilog $::env(OUTPUT)

# The RTL ties scan_out to 0 and the stitched chains drive it here, so the copy loses the ports. Their nets stay
# as plain wires on the last flop of each chain.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}

# Spare cells do nothing in the base: their gates drive no net and their flops only the next scan input, which
# scan_en held at 0 leaves unread. The register-by-register check would take each spare flop as a register
# with no partner in the synthesized netlist, so the copy leaves the spares out and joins each chain across them.
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set scan_in [$inst findITerm SCD]
    set output [$inst findITerm Q]
    if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL" && [$output getNet] ne "NULL"} {
        set through [$scan_in getNet]
        set net [$output getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $through
        }
        foreach bterm [$net getBTerms] {
            $bterm disconnect
            $bterm connect $through
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
write_verilog $::env(COPY)
