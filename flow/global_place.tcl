source flow/settings.tcl
source flow/views.tcl

read_db $::env(INPUT).odb
read_sdc $func_sdc
source flow/packer_loop.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads

# channel density
# The channels carry the long-edge pins of two macros up to the spine, so global placement keeps other
# cells thin there and in front of each channel's mouth, where those wires turn into the spine. The blockages
# go again afterwards, as the taps under them would count as misplaced.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set channels {}
dict for {bottom macros} $rows {
    set edges [list [expr {[$core xMin] - $halo}]]
    foreach macro [lsort -integer -index 0 $macros] { lappend edges {*}[lrange $macro 0 1] }
    lappend edges [expr {[$core xMax] + $halo}]
    set top [lindex $macros 0 2]
    set mouth [expr {round($channel_mouth * [$block getDbUnitsPerMicron])}]
    if {$bottom == [lindex [lsort -integer [dict keys $rows]] 0]} {
        incr top $mouth
    } else {
        incr bottom -$mouth
    }
    foreach {west east} $edges {
        set channel [odb::dbBlockage_create $block [expr {$west + $halo}] $bottom [expr {$east - $halo}] $top]
        $channel setMaxDensity $channel_density
        lappend channels $channel
    }
}

# synchronizer first stages
# Timing-driven placement keeps the buffers that it puts in, and it put them between the stages of Gray bit
# synchronizers. Each first stage's output net is held untouched from here to the routed repair.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    if {![string match $first_stage_pattern [string map {\\ {}} [$inst getName]]]} continue
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL"} { $net setDoNotTouch 1 }
}

global_placement -timing_driven -density $place_density

foreach channel $channels { odb::dbBlockage_destroy $channel }

# synchronizer pairs
# A held first stage gets no repeater, and one pair placed 969 um apart read 1.11 ns of slew at sign-off (run
# 050). Each second stage therefore moves beside its first stage. The first stage stays where the placer put it,
# near the source of its bounded crossing: moving it instead lengthened those paths, whose repair buffers
# quadrupled the overflow (run 051). The second stage's own output has a whole cycle and can be buffered.
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    if {![string match $first_stage_pattern [string map {\\ {}} [$inst getName]]]} continue
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} continue
    set seconds {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} {
            lappend seconds [$iterm getInst]
        }
    }
    if {[llength $seconds] != 1} continue
    set second [lindex $seconds 0]
    lassign [$inst getLocation] x y
    $second setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    incr moved
}
puts "global placement: $moved synchronizer second stages moved beside their first stages"

# link reset synchronizer beside its pin
# The link reset's assertion is bounded to one link clock from the pin to every register of the domain. The
# placer put its synchronizer and test-mode select at the die's middle, 1.9 mm from the pin in the southwest
# corner, and the way there took 4.8 ns of the bound, so the write stages at the far channel mouths missed it by
# 0.64 ns. The synchronizer's two stages and the select that drives the domain's reset therefore stand just inside
# the core beside the pin.
set pin_box [[lindex [[$block findBTerm link_rst_n] getBPins] 0] getBBox]
set core [$block getCoreArea]
set reset_x [expr {[$core xMin] + round(20 * [$block getDbUnitsPerMicron])}]
set reset_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set reset_cells {}
foreach pattern {{u_link_reset.stage\[0\]*} {u_link_reset.stage\[1\]*}} {
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isSequential]} {
            lappend reset_cells $inst
        }
    }
}
set select [[lindex $reset_cells end] findITerm Q]
foreach iterm [[$select getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential] && [string match {*mux2*} [[$inst getMaster] getName]]} { lappend reset_cells $inst }
}
if {[llength $reset_cells] != 3} { error "global placement: link reset synchronizer not found ([llength $reset_cells] cells)" }
foreach inst $reset_cells {
    $inst setLocation $reset_x $reset_y
    incr reset_x [[$inst getMaster] getWidth]
}
puts "global placement: link reset synchronizer and select moved beside link_rst_n"

# output port registers beside their pins
# The frequency word leaves 6.0 ns of its 12.5 ns cycle to the PLL, but the placer keeps its registers with the
# clock steering beside the parser, 2.7 mm from their pins on the east edge, and the buffered way there took
# 5.1 ns. Each register that drives a functional output, straight or through buffers and inverters, and stands
# further than port_register_reach from its pin therefore moves just inside the core beside the pin, with those
# cells between. Its own inputs then cross the die within a whole cycle. Only pins on the east and west edges
# count, since the macro rows stand behind the north and south ones.
proc driver_of {net} {
    set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }]
    if {[llength $drivers] != 1} { return "" }
    return [[lindex $drivers 0] getInst]
}

set reach [expr {round($port_register_reach * [$block getDbUnitsPerMicron])}]
set inset [expr {round(20 * [$block getDbUnitsPerMicron])}]
set pulled 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set register [driver_of $net]
    set chain {}
    while {$register ne "" && ![[$register getMaster] isSequential]} {
        lappend chain $register
        set inputs [lmap iterm [$register getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
        if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} { set register ""; break }
        set register [driver_of [[lindex $inputs 0] getNet]]
    }
    if {$register eq ""} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$pin_x > [$core xMin] && $pin_x < [$core xMax]} continue
    lassign [$register getLocation] x y
    if {abs($pin_x - $x) + abs($pin_y - $y) <= $reach} continue
    set y [expr {min(max($pin_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    if {$pin_x >= [$core xMax]} {
        set x [expr {[$core xMax] - $inset}]
        foreach inst [concat $chain [list $register]] {
            set x [expr {$x - [[$inst getMaster] getWidth]}]
            $inst setLocation $x $y
        }
    } else {
        set x [expr {[$core xMin] + $inset}]
        foreach inst [concat $chain [list $register]] {
            $inst setLocation $x $y
            set x [expr {$x + [[$inst getMaster] getWidth]}]
        }
    }
    incr pulled
}
puts "global placement: $pulled output port registers moved beside their pins"

write_db $::env(OUTPUT).odb
