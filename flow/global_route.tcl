source flow/settings.tcl
source flow/route_settings.tcl
source flow/corners.tcl

read_db $::env(INPUT).odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads

# The router accepts overflow that stays within a layer's reserve. The stage therefore routes once with no
# reserve and stops if any gcell edge is then short of tracks, and reports the overflow against the reserve
# of the route that detailed routing follows.
proc overflow_edges {report} {
    set edges 0
    if {[file exists $report]} {
        set file [open $report]
        set edges [regexp -all -line {^violation type} [read $file]]
        close $file
    }
    return $edges
}
foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer 0.0 }
file delete -force $::env(OUTPUT).tracks
global_route -congestion_report_file $::env(OUTPUT).tracks -allow_congestion
set short [overflow_edges $::env(OUTPUT).tracks]
puts "global route: $short gcell edges short of tracks"
if {$short > 0} { error "global route: $short gcell edges short of tracks, see $::env(OUTPUT).tracks" }

# layer reserves
# These are set here and not before placement, because the placer would read them too and inflate its cells.
foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
file delete -force $::env(OUTPUT).congestion
global_route -congestion_report_file $::env(OUTPUT).congestion -allow_congestion -verbose
puts "global route: [overflow_edges $::env(OUTPUT).congestion] gcell edges over the reserve"

# link_clk arms
set block [ord::get_db_block]
set db [ord::get_db]
source flow/clock_arms.tcl
estimate_parasitics -global_routing
global_route -start_incremental
level_arms "global route"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental

# repair on the global routes
# The packer loop keeps its aim here too.
source flow/packer_loop.tcl
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental

# antennas
# The SRAM's run-time LEF gives its inputs a gate area, so the nets into the macros are repaired too.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
puts "global route: [overflow_edges $::env(OUTPUT).congestion] gcell edges over the reserve after repair"

# timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_modes "global route"

write_db $::env(OUTPUT).odb
