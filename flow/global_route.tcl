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
# The tree stage levels the subtrees on placement estimates. On the global routes the subtrees at the east arm's
# mouths go round the crowded middle of the spine and end later: routed, the east arm's sinks came to 3.96 to 4.44 ns
# and the west arm's to 3.69 to 3.99 ns, which put 0.75 ns of skew between the gate copies of one engine (run 114).
# The earlier arm therefore gets one delay cell at its input, the one whose delay comes nearest the middle of the
# range that puts both arms' sinks in the narrowest window.
set block [ord::get_db_block]
set db [ord::get_db]
estimate_parasitics -global_routing
global_route -start_incremental
set arm_cells [concat $clock_cells $pad_cells [list $trunk_cell $trunk_inverter]]
set arm_sinks {}
foreach side {west east} {
    set queue [list [$block findInst link_clk_arm_$side]]
    set pins {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue inst]
        foreach iterm [[[$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[[$load getMaster] getName] in $arm_cells || [$load findITerm GCLK] ne "NULL"} {
                lappend queue $load
            } else {
                lappend pins [get_pins "[string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    dict set arm_sinks $side $pins
}
proc arm_window {side} {
    set times {}
    foreach pin [dict get $::arm_sinks $side] {
        with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
        if {[regexp {\(link_clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} { lappend times $late }
    }
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]
}
foreach side {west east} {
    lassign [arm_window $side] first last count
    dict set arm_windows $side [list $first $last]
    puts [format "global route: link_clk %s arm, %d sinks from %.3f to %.3f ns" $side $count $first $last]
}
lassign [dict get $arm_windows west] west_first west_last
lassign [dict get $arm_windows east] east_first east_last
if {$west_last < $east_last} {
    set early west
    set low [expr {$east_first - $west_first}]
    set high [expr {$east_last - $west_last}]
} else {
    set early east
    set low [expr {$west_first - $east_first}]
    set high [expr {$west_last - $east_last}]
}
set aim [expr {($low + $high) / 2}]
set best ""
dict for {cell delay} $pad_delays {
    if {$best eq "" || abs($delay - $aim) < abs([dict get $pad_delays $best] - $aim)} { set best $cell }
}
if {$aim >= $level_tolerance && $best ne ""} {
    set arm [$block findInst link_clk_arm_$early]
    set input [$arm findITerm A]
    $arm setDoNotTouch 0
    set pad [odb::dbInst_create $block [$db findMaster $best] link_clk_arm_${early}_pad]
    $pad setLocation {*}[$arm getLocation]
    $pad setPlacementStatus PLACED
    set padded_net [odb::dbNet_create $block link_clk_arm_${early}_pad_net]
    $padded_net setSigType CLOCK
    [$pad findITerm A] connect [$input getNet]
    $input disconnect
    [$pad findITerm X] connect $padded_net
    $input connect $padded_net
    $pad setDoNotTouch 1
    $arm setDoNotTouch 1
    puts [format "global route: link_clk %s arm %.3f to %.3f ns early, %s at its input" $early $low $high $best]
}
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
