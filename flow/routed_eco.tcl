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

source flow/eco_reroute.tcl
lassign [snapshot] pins_before cells_before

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

# hold margin
# Sign-off read functional hold at the fast corner 12 ps under the flow (+0.004 against +0.016 ns, run 050), so
# the ends under a small margin get it here, in both modes. The repair reads the sign-off engine's wires at
# both corners. Without parasitics the layout tool estimates them from the placement, and where setup then
# seems to miss after the hold buffers it also repairs setup on those estimates and takes the wires off
# every net that it touches.
write_def $::env(OUTPUT).check.def
exec env INPUT=$::env(OUTPUT).check $::env(OPENROAD) -no_init -no_splash -threads 1 -exit flow/extract.tcl \
    > $::env(OUTPUT).check.rcx.log 2>@1
read_spef -corner slow $::env(OUTPUT).check.slow.spef
read_spef -corner fast $::env(OUTPUT).check.fast.spef
repair_timing -hold -hold_margin $eco_hold_margin

# early port registers
# On the 1.45:1 base read scheduler registers on pix_clk port paths hang on an early leaf, 0.69 ns
# ahead of the mean of that clock's port registers, where sign-off allows 0.5 ns (run 073). Each register
# further out than the spread gets the pad cell whose delay comes nearest to its gap. With the cells in, those
# registers keep 1.6 ns of setup at the slow corner and 0.19 ns of hold at the fast one (run 074). The cells go
# in after the repairs, so that those take the same course as on a base without them.
# The paths are traced as the functional mode times them, with the test inputs held low, since otherwise the
# reset bypass and scan enable would take in every register of the domain. The scan ports carry no functional
# data and sign-off leaves their chain ends out of this check.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] \
    {^(link_clk|pix_clk|hclk|scan_en|test_mode|scan_in.*)$}]
set data_outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] { get_full_name $port }] {^scan_out}]
set port_registers {}
foreach pin [concat [get_fanin -to [get_ports $data_outputs] -startpoints_only -flat] \
        [get_fanout -from [get_ports $data_inputs] -endpoints_only -flat]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set name [get_full_name $cell]
    if {[get_pins -quiet $name/CLK] ne "" && [get_pins -quiet $name/GCLK] eq ""} { dict set port_registers $name 1 }
}
unset_case_analysis [get_ports {scan_en test_mode}]
set arrivals {}
foreach name [dict keys $port_registers] {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 [get_pins $name/CLK]]
    if {[regexp {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> clock early late]} {
        dict lappend arrivals $clock [list $name [expr {($early + $late) / 2}]]
    }
}
set odb_names {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $port_registers $name]} { dict set odb_names $name $inst }
}
set padded 0
dict for {clock registers} $arrivals {
    set total 0.0
    foreach register $registers { set total [expr {$total + [lindex $register 1]}] }
    set mean [expr {$total / [llength $registers]}]
    foreach register $registers {
        lassign $register name arrival
        set gap [expr {$mean - $arrival}]
        if {$gap <= $port_register_spread} continue
        set best ""
        dict for {cell delay} $pad_delays {
            if {$best eq "" || abs($gap - $delay) < abs($gap - [dict get $pad_delays $best])} { set best $cell }
        }
        set sink [dict get $odb_names $name]
        set clock_pin [$sink findITerm CLK]
        set clock_net [$clock_pin getNet]
        set pad [odb::dbInst_create $block [$db findMaster $best] port_pad_$padded]
        lassign [$sink getLocation] sink_x sink_y
        $pad setLocation $sink_x $sink_y
        $pad setPlacementStatus PLACED
        set pad_net [odb::dbNet_create $block port_pad_net_$padded]
        $pad_net setSigType CLOCK
        set held [$sink isDoNotTouch]
        $sink setDoNotTouch 0
        $clock_pin disconnect
        $clock_pin connect $pad_net
        $sink setDoNotTouch $held
        [$pad findITerm A] connect $clock_net
        [$pad findITerm X] connect $pad_net
        $pad setDoNotTouch 1
        puts [format "routed eco: %s %.3f ns ahead of the %s port register mean, %s on its clock" \
            $name $gap $clock $best]
        incr padded
    }
}
global_connect

# Only new and resized cells move into legal places, and nets whose pins changed or moved lose their wires and
# are routed again.
proc route_changes {} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::cells_before $name] && [lindex [dict get $::cells_before $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }

    puts "routed eco: [reroute_changed $::pins_before $::cells_before] nets routed again"
    global_route -end_incremental
    route_eco $::env(OUTPUT).round.drc
}
route_changes

# limits and setup on the sign-off engine's wires
# The layout tool's extraction read one net of this stage 14% under the sign-off engine, so a repair buffer
# missed the slew limit at 0.76 ns where the repair had seen 0.67 ns (run 082). The routed result is therefore
# extracted as flow/extract.tcl does it and repaired on those parasitics, setup and hold only where they miss,
# and the changed nets are routed again, three times at most. The setup repair changes cells of failing paths
# alone: sizing every cell together resized 8,726 cells in one round of run 108.
# In the crowded spine a reroute can lose far more than its repair won: one round of run 113 took setup from
# -0.540 to -0.019 ns on its own estimate, and its 490 rerouted nets, some twelve times their span, to -2.247 ns.
# Each state is therefore judged on the sign-off engine's wires before the next round, and the stage keeps the
# last state that has no more limit violations and no worse setup than the one before it. A state with fewer
# limit violations may lose up to limit_round_loss of setup.
# These wires also stand in for the wider margins that earlier bases repaired to on the layout tool's wires (10%
# of every slew limit, 35% on nets with long wire off their tracks). On release 1.3's base those repairs grew the
# link reset's tree from 33 to 45 buffers in series and took setup from -0.378 to -1.954 ns (run 113).
proc signoff_wires {} {
    write_def $::env(OUTPUT).check.def
    exec env CORNER=slow INPUT=$::env(OUTPUT).check $::env(OPENROAD) -no_init -no_splash -threads 1 -exit \
        flow/extract.tcl > $::env(OUTPUT).check.rcx.log 2>@1
    read_spef -corner slow $::env(OUTPUT).check.slow.spef
    list [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] \
        [worst_slack -max -scene slow] [total_negative_slack -max]
}

# link_clk arms on the sign-off engine's wires
# The detailed routes differ from the global ones that chose the arms' delay cell, so it is chosen again here.
source flow/clock_arms.tcl
signoff_wires
lassign [snapshot] pins_before cells_before
global_route -start_incremental
if {[level_arms "routed eco"] > 0} {
    route_changes
} else {
    global_route -end_incremental
}

# While limits are missed, a round repairs only those, so that it reroutes few nets.
set kept ""
for {set round 1} {$round <= 4} {incr round} {
    set state [signoff_wires]
    lassign $state limits setup total
    puts [format "routed eco: state %d on the sign-off engine's wires, %d limit violations, setup %.3f ns, total %.3f ns" \
        $round $limits $setup $total]
    if {$kept ne ""} {
        lassign $kept kept_limits kept_setup
        set loss [expr {$limits < $kept_limits ? $limit_round_loss : 0.005}]
        if {$limits > $kept_limits || $setup < $kept_setup - $loss} {
            puts "routed eco: state $round is worse than state [expr {$round - 1}], which the stage keeps"
            break
        }
    }
    set kept $state
    write_db $::env(OUTPUT).odb
    file copy -force $::env(OUTPUT).round.drc $::env(OUTPUT).drc
    if {$round == 4} break
    lassign [snapshot] pins_before cells_before
    global_route -start_incremental
    if {$limits > 0} {
        repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    } else {
        repair_timing -setup -setup_margin 0.0 -few_cells
        repair_timing -hold -hold_margin 0.0
    }
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} { incr resized }
    }
    puts "routed eco: repair round $round, $resized new or resized cells"
    if {$resized == 0} {
        global_route -end_incremental
        break
    }
    route_changes
}
file delete $::env(OUTPUT).check.def $::env(OUTPUT).check.slow.spef $::env(OUTPUT).check.fast.spef \
    $::env(OUTPUT).round.drc

