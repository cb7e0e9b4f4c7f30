source flow/settings.tcl
source flow/views.tcl

read_db $::env(INPUT).odb
read_sdc $func_sdc
source flow/packer_loop.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads

# repair
# scan_en and test_mode are held by case analysis in the functional SDC, which would leave their nets
# unbuffered. They are freed here, so that scan_en gets its buffer tree over every scan flop.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
buffer_ports

# input port buffers
# The timing repair may take a port's buffer out. On release 1.3's base it took the one of link_rst_n, which then
# met the reset synchronizer's test select with no buffer between (run 123). Each input port's own buffer is held
# through this stage's repairs and let go at its end, so that later repairs can still size it: held for good, the
# buffers of hresetn and link_rst_n stayed at their first size and their resets missed recovery by 1.59 ns (run 126).
set block [ord::get_db_block]
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set port_buffers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {[regexp {__buf_\d+$} [[$buffer getMaster] getName]] && ![$buffer isDoNotTouch]} {
        $buffer setDoNotTouch 1
        lappend port_buffers $buffer
    }
}
puts "detail place: [llength $port_buffers] input port buffers held"
repair_design
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# legal placement
# conb_1 next to some cells breaks the npc.2 rule, so it keeps one site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
improve_placement

# second round
# Legalizing and the chains' new SCD wires leave some nets over their slew and load limits, and the setup
# paths are repaired once against ideal clocks.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement
foreach buffer $port_buffers { $buffer setDoNotTouch 0 }

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
