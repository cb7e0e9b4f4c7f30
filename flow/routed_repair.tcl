source flow/settings.tcl
source flow/route_settings.tcl
source flow/corners.tcl

read_db $::env(INPUT).odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads

global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# repair on the extracted wires
# Hold has its margin from the stages before routing, so this repair only mends hold that misses: padding
# every narrow end here took over a thousand buffers and their detours cost setup.
set block [ord::get_db_block]
source flow/eco_reroute.tcl
set blocked [block_hidden_contacts [$block getNets]]
if {[info exists ::env(ROUTED_REPAIR)]} {
    source $::env(ROUTED_REPAIR)
} else {
    extract_parasitics -ext_model_file [dict get $corner_rules slow] -for_timing
    global_route -start_incremental
    repair_design -slew_margin $eco_slew_margin
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin 0.0
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$route_args
}

# synchronizer first stages
# Their output nets have been held untouched since global placement. A repair that still put a cell or a scan
# output on one would fail the crossing check at sign-off, so the stage stops here instead.
set touched {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    if {![string match $first_stage_pattern [string map {\\ {}} [$inst getName]]]} continue
    set net [[$inst findITerm Q] getNet]
    set others [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isSequential]} { incr others }
    }
    if {$others > 0 || ![$net isDoNotTouch]} { lappend touched [$inst getName] }
}
if {[llength $touched] > 0} {
    error "routed repair: [llength $touched] synchronizer first stages drive more than flops, such as [lindex $touched 0]"
}

# The router's report of the repaired design, for the checks.
detailed_route -output_drc $::env(OUTPUT).drc {*}$route_args
unblock_contacts $blocked
puts "routed repair: [mend_hidden_contacts $::env(OUTPUT).drc] nets routed again off hidden li1 ports"

write_db $::env(OUTPUT).odb
