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

# late capture clocks
# The engines' colour products start at the shared matrix registers, whose clock leaves the tree's trunk
# apart from theirs, so the 5% derate of the two branches took 0.17 to 0.41 ns from the products that missed
# (run 158). Each register that misses setup gets a pad cell on its clock pin that covers the miss, provided
# that its own paths keep that much setup slack and its inputs that much hold at the fast corner, and that its
# clock still arrives no later than the clock's latest sink, so that insertion and skew stay as they are.
set capture_pad_margin 0.03
set capture_pads 0
set scan_hold_cell sky130_fd_sc_hd__dlygate4sd3_1
proc pad_late_captures {} {
    set latest {}
    foreach pin [get_pins -hierarchical */CLK] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} continue
        set clock [get_full_name [lindex $clocks 0]]
        set arrival [get_property $pin arrival_max_rise]
        if {![dict exists $latest $clock] || $arrival > [dict get $latest $clock]} { dict set latest $clock $arrival }
    }
    set cells [lsort -real -stride 2 -index 1 $::pad_delays]
    set padded 0
    foreach path [find_timing_paths -path_delay max -scene slow -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        set register [get_cells -quiet -of_objects $end]
        if {$register eq ""} continue
        set name [get_full_name $register]
        set clock_pin [get_pins -quiet $name/CLK]
        if {$clock_pin eq "" || [get_pins -quiet $name/GCLK] ne ""} continue
        set clocks [get_property $clock_pin clocks]
        if {[llength $clocks] != 1} continue
        set need [expr {$::capture_pad_margin - [get_property $path slack]}]
        set arrival [get_property $clock_pin arrival_max_rise]
        set ceiling [dict get $latest [get_full_name [lindex $clocks 0]]]
        set outgoing 1e9
        foreach pin [get_pins -quiet $name/Q*] { set outgoing [expr {min($outgoing, [get_property $pin slack_max])}] }
        set hold 1e9
        foreach pin [get_pins -quiet -of_objects $register -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] in {CLK SCD SCE}} continue
            set slack [get_property $pin slack_min]
            if {$slack ne "INF"} { set hold [expr {min($hold, $slack)}] }
        }
        set scan_pin [get_pins -quiet $name/SCD]
        set scan_hold [expr {$scan_pin eq "" ? 1e9 : [get_property $scan_pin slack_min]}]
        if {$scan_hold eq "INF"} { set scan_hold 1e9 }

        set sink [$::block findInst $name]
        if {$sink eq "NULL"} { set sink [$::block findInst [string map {[ \\[ ] \\]} $name]] }
        if {$sink eq "NULL"} continue
        set clock_iterm [$sink findITerm CLK]
        set clock_net [$clock_iterm getNet]
        lassign [$sink getLocation] sink_x sink_y
        set held [$sink isDoNotTouch]

        # The table's delays are nominal, and behind a slow leaf a pad took up to 0.2 ns more (run 158), so
        # each pad is timed in place: the smallest that covers the miss stays, and none that would bring the
        # clock after the latest sink or take more than the register's own slack.
        set kept ""
        foreach {cell nominal} $cells {
            set pad [odb::dbInst_create $::block [$::db findMaster $cell] capture_pad_$::capture_pads]
            set pad_net [odb::dbNet_create $::block capture_pad_net_$::capture_pads]
            incr ::capture_pads
            $pad setLocation $sink_x $sink_y
            $pad setPlacementStatus PLACED
            $pad_net setSigType CLOCK
            $sink setDoNotTouch 0
            $clock_iterm disconnect
            $clock_iterm connect $pad_net
            [$pad findITerm A] connect $clock_net
            [$pad findITerm X] connect $pad_net
            set delay [expr {[get_property [get_pins -quiet $name/CLK] arrival_max_rise] - $arrival}]
            set fits [expr {$arrival + $delay <= $ceiling && $outgoing >= $delay + $::capture_pad_margin && \
                $hold >= 0.6 * $delay + $::capture_pad_margin}]
            if {$fits && $delay >= $need} {
                set kept $cell
                $pad setDoNotTouch 1
                $sink setDoNotTouch $held
                break
            }
            $clock_iterm disconnect
            $clock_iterm connect $clock_net
            $sink setDoNotTouch $held
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $pad_net
            if {!$fits} break
        }
        if {$kept eq ""} continue

        if {$scan_hold < 0.6 * $delay + $::capture_pad_margin} {
            set scan_iterm [$sink findITerm SCD]
            set scan_net [$scan_iterm getNet]
            set hold_cell [odb::dbInst_create $::block [$::db findMaster $::scan_hold_cell] capture_scan_hold_$::capture_pads]
            $hold_cell setLocation $sink_x $sink_y
            $hold_cell setPlacementStatus PLACED
            set hold_net [odb::dbNet_create $::block capture_scan_hold_net_$::capture_pads]
            $sink setDoNotTouch 0
            $scan_iterm disconnect
            $scan_iterm connect $hold_net
            $sink setDoNotTouch $held
            [$hold_cell findITerm A] connect $scan_net
            [$hold_cell findITerm X] connect $hold_net
        }
        puts [format "routed eco: %s misses setup by %.3f ns, %s on its clock adds %.3f ns" $name \
            [expr {-[get_property $path slack]}] $kept $delay]
        incr padded
    }
    global_connect
    return $padded
}

# A padded register whose scan input would then miss hold gets a delay cell in front of it, since a hold repair
# here resized and rerouted some 350 nets and lost more setup elsewhere than the pads won (run 158). Two passes
# take the ends that the first one's routes leave short.
for {set pass 1} {$pass <= 2} {incr pass} {
    signoff_wires
    lassign [snapshot] pins_before cells_before
    global_route -start_incremental
    if {[pad_late_captures] == 0} {
        global_route -end_incremental
        break
    }
    route_changes
}

# repeaters on slow nets
# The long nets over the slew limit are repeater stages that the placement's repairs spaced for straight wires,
# and the crowded spine made them go round to twice their span. Resizing their drivers mended few of them, and
# a repair that buffered them afresh lengthened the half-cycle read paths from the macros by up to 1.3 ns
# (run 158). Each such net therefore gets one buffer halfway between its driver and its slow loads, or all its
# loads where the driver's own edge is slow, and those loads take the buffer's output. A net whose loads lie on
# both sides of its driver keeps its near loads. The late captures that this leaves get their clock pads again.
set repeater_cell sky130_fd_sc_hd__buf_8
set slow_repeaters 0
proc split_slow_nets {} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    set nets {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)/(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name term]} continue
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $term]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        dict set nets [$net getName] net $net
        if {[$iterm isInputSignal]} { dict lappend nets [$net getName] slow $iterm } else { dict set nets [$net getName] driver 1 }
    }
    set split 0
    dict for {name entry} $nets {
        set net [dict get $entry net]
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} continue
        set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }]
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
        if {![dict exists $entry driver] && [dict exists $entry slow]} { set loads [dict get $entry slow] }
        if {[llength $drivers] != 1 || [llength $loads] == 0} continue
        lassign [[lindex $drivers 0] getAvgXY] ok driver_x driver_y
        set load_x 0
        set load_y 0
        foreach load $loads {
            lassign [$load getAvgXY] ok x y
            incr load_x $x
            incr load_y $y
        }
        set x [expr {($driver_x + $load_x / [llength $loads]) / 2}]
        set y [expr {($driver_y + $load_y / [llength $loads]) / 2}]
        set repeater [odb::dbInst_create $::block [$::db findMaster $::repeater_cell] slow_repeater_$::slow_repeaters]
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        set far [odb::dbNet_create $::block slow_repeater_net_$::slow_repeaters]
        foreach load $loads {
            set cell [$load getInst]
            set held [$cell isDoNotTouch]
            $cell setDoNotTouch 0
            $load disconnect
            $load connect $far
            $cell setDoNotTouch $held
        }
        [$repeater findITerm A] connect $net
        [$repeater findITerm X] connect $far
        incr ::slow_repeaters
        incr split
    }
    global_connect
    return $split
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
        puts "routed eco: repair round $round, [split_slow_nets] slow nets split"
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
    if {$limits > 0} {
        signoff_wires
        lassign [snapshot] pins_before cells_before
        global_route -start_incremental
        if {[pad_late_captures] > 0} {
            route_changes
        } else {
            global_route -end_incremental
        }
    }
}
file delete $::env(OUTPUT).check.def $::env(OUTPUT).check.slow.spef $::env(OUTPUT).check.fast.spef \
    $::env(OUTPUT).round.drc

