source flow/settings.tcl
source flow/route_settings.tcl
source flow/corners.tcl

read_db $::env(INPUT).odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads
set block [ord::get_db_block]
set db [ord::get_db]

# state before the changes
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
}
set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]] }

global_route -start_incremental

# pix_clk trunk repeater
# The trunk runs 1.4 mm from the east edge to the arms in one stage, and the gate copies that the levelling moved
# up onto it load its far end further, so sign-off read the arms' inputs at 0.84 ns against 0.75 (run 043). A
# repeater halfway takes the far end. It delays every pix_clk sink alike, so skew and the port budgets, which
# count from the mean arrival, stay as they were.
set trunk [$block findInst pix_clk_trunk_0]
set near [[$trunk findITerm X] getNet]
set loads [lmap iterm [$near getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
set x_total 0
foreach iterm $loads { incr x_total [lindex [[$iterm getInst] getLocation] 0] }
lassign [$trunk getLocation] trunk_x trunk_y
set repeater [odb::dbInst_create $block [$db findMaster $trunk_cell] pix_clk_trunk_repeater]
$repeater setLocation [expr {($trunk_x + $x_total / [llength $loads]) / 2}] $trunk_y
$repeater setPlacementStatus PLACED
set far [odb::dbNet_create $block pix_clk_trunk_repeater_net]
$far setSigType CLOCK
foreach iterm $loads {
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $far
    $load setDoNotTouch $held
}
[$repeater findITerm A] connect $near
[$repeater findITerm X] connect $far
$repeater setDoNotTouch 1
global_connect
puts "routed eco: pix_clk trunk repeater ahead of [llength $loads] loads"

# slew left over
# Sign-off's extraction reads slews a few percent above the flow's, and the repair after routing left one data
# net at 0.766 ns (run 043). This repair takes every net to 10% under its limit.
extract_parasitics -ext_model_file [dict get $corner_rules slow] -for_timing
repair_design -slew_margin 10 -cap_margin 10

# wires off their tracks
# Where the spine is full, the router lays some wires across their layer's direction. The flow's extraction
# reads too little coupling on them: sign-off read 0.165 pF on hresetn_sync_net against the flow's 0.114, with
# 350 um of such wire, and its load's slew missed the limit there (run 050). Nets with more of it than the
# threshold are repaired to a wider slew margin, while every other net is held for that call.
proc wrong_way_length {wire} {
    set length 0
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} continue
            set direction [[$shape getTechLayer] getDirection]
            if {$direction eq "VERTICAL" && [$shape getDX] > [$shape getDY]} { incr length [$shape getDX] }
            if {$direction eq "HORIZONTAL" && [$shape getDY] > [$shape getDX]} { incr length [$shape getDY] }
        }
    }
    return $length
}
set units [$block getDbUnitsPerMicron]
set off_track {}
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && [wrong_way_length $wire] > $off_track_length * $units} {
        lappend off_track [$net getName]
    } else {
        $net setDoNotTouch 1
        lappend held $net
    }
}
puts "routed eco: [llength $off_track] nets with over $off_track_length um of wire off their tracks"
repair_design -slew_margin $off_track_slew_margin -cap_margin $off_track_slew_margin
foreach net $held { $net setDoNotTouch 0 }

# hold margin
# Sign-off read functional hold at the fast corner 12 ps under the flow (+0.004 against +0.016 ns, run 050), so
# the ends under a small margin get it here, in both modes.
repair_timing -hold -hold_margin $eco_hold_margin

# Only new and resized cells move into legal places.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Nets whose pins changed or moved lose their wires and are routed again.
set changed {}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr moved
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set changed [[$iterm getNet] getName] 1 }
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
    if {![dict exists $changed $name] && [dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
puts "routed eco: $moved new or resized cells, $rerouted nets routed again"
global_route -end_incremental
set route_args [list -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit $route_time_limit]
detailed_route -output_drc $::env(OUTPUT).drc {*}$route_args

write_db $::env(OUTPUT).odb
