source flow/settings.tcl
source flow/route_settings.tcl
source flow/corners.tcl

read_db $::env(INPUT).odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(GATES)

source flow/eco_reroute.tcl
lassign [snapshot] pins_before cells_before

proc plain {name} { string map {\\ {}} $name }
proc find_inst {pattern} {
    foreach inst [$::block getInsts] {
        if {[string match $pattern [plain [$inst getName]]]} { return $inst }
    }
    error "metal patch: no instance $pattern"
}
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# base nets
set lockn_flop [find_inst {u_training.u_lockn_sync.stage\[1\]*}]
set state_flop [find_inst {u_training.state\[1\]*}]
set nets [dict create \
    lockn [[$lockn_flop findITerm Q] getNet] \
    aligning [[$state_flop findITerm Q] getNet] \
    pix_reset [[$state_flop findITerm RESET_B] getNet]]
lassign [center $lockn_flop] anchor_x anchor_y

# taps of a base signal
# Repair spreads a signal over a tree of buffers and inverters. A new load joins the tree's net nearest it that
# carries the signal with the same polarity, found from the tree's root, the first driver that is no repeater.
proc is_repeater {inst} {
    set inputs [lsearch -all -inline [lmap term [[$inst getMaster] getMTerms] {$term getIoType}] INPUT]
    expr {[llength $inputs] == 1 && [$inst findITerm A] ne "NULL" && ([$inst findITerm X] ne "NULL" || [$inst findITerm Y] ne "NULL")}
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
proc signal_taps {net} {
    set parity 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} break
        set parity [expr {$parity ^ ([[$driver getMTerm] getName] eq "Y")}]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set taps {}
    set frontier [list $net $parity]
    while {[llength $frontier]} {
        lassign $frontier net inverted
        set frontier [lrange $frontier 2 end]
        set driver [driver_of $net]
        if {$driver ne "" && !$inverted} { lappend taps [list $net {*}[center [$driver getInst]]] }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [string match spare_* [$inst getName]] || ![is_repeater $inst]} continue
            set output [$inst findITerm X]
            if {$output eq "NULL"} { set output [$inst findITerm Y] }
            lappend frontier [$output getNet] [expr {$inverted ^ ([[$output getMTerm] getName] eq "Y")}]
        }
    }
    return $taps
}
set taps {}
foreach name {lockn aligning pix_reset} { dict set taps $name [signal_taps [dict get $nets $name]] }
proc nearest_tap {name inst} {
    lassign [center $inst] x y
    set best ""
    foreach tap [dict get $::taps $name] {
        lassign $tap net tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# spare cells by kind, nearest to the training flops first
# A spare gate is one whose inputs are all on its module's low tie net. A spare flop is one whose D is.
proc clock_port {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        set net [$input getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(.+)_(\d+)_\d+$} [$inst getName] -> module kind size]} continue
    set low [$block findNet spare_${module}_low]
    set free 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE RESET_B DIODE}} continue
        if {[$iterm getNet] ne $low} { set free 0 }
    }
    if {!$free} continue
    set kinds [list $kind ${kind}_$size]
    if {[$inst findITerm SCD] ne "NULL"} {
        if {[clock_port [[$inst findITerm CLK] getNet]] ne "pix_clk"} continue
        set kinds flop
    }
    lassign [center $inst] x y
    foreach kind $kinds { dict lappend spares $kind [list $inst [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]] }
}
dict for {kind members} $spares { dict set spares $kind [lmap item [lsort -integer -index 1 $members] { lindex $item 0 }] }

# A spare is taken by its kind (nand2) or its kind and size (buf_8). The first flop goes nearest the patch's
# anchor and each later one nearest the flops before it, and each gate nearest the cells already on its nets,
# so that the new nets stay short.
proc take_spare {kind points} {
    if {![dict exists $::spares $kind] || [llength [dict get $::spares $kind]] == 0} {
        error "metal patch: no spare $kind left"
    }
    if {$points eq ""} { set points [list [list $::anchor_x $::anchor_y]] }
    set best ""
    foreach inst [dict get $::spares $kind] {
        lassign [center $inst] x y
        set cost 0
        foreach point $points { incr cost [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}] }
        if {$best eq "" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    dict for {other members} $::spares { dict set ::spares $other [lsearch -all -inline -exact -not $members $best] }
    return $best
}

# where each net of the patch has cells so far
set places [dict create lockn [list [list $anchor_x $anchor_y]] aligning [list [center $state_flop]]]
proc places_of {names} {
    set points {}
    foreach name $names {
        if {[dict exists $::places $name]} { lappend points {*}[dict get $::places $name] }
    }
    return $points
}
proc add_place {inst names} {
    foreach name $names { dict lappend ::places $name [center $inst] }
}

proc net_of {name} {
    if {![dict exists $::nets $name]} { dict set ::nets $name [odb::dbNet_create $::block metal_$name] }
    return [dict get $::nets $name]
}

# Spare gates and the reset trunks' nets are held untouched, which the database enforces on connections too, so
# each hold is lifted for the change and put back.
proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal patch: [$inst getName] has no pin $pin" }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        set old_held [$old_net isDoNotTouch]
        $old_net setDoNotTouch 0
        $iterm disconnect
        $old_net setDoNotTouch $old_held
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
}

# loads moved to the filtered nets
# Every logic load of the base net moves, and the registers that sample it (the status synchronizer and the next
# flop of a scan chain) keep it. Repair may have put buffers and inverters on the net and restructured the
# logic behind them, so the loads are found through the repeaters, and each moves from its repeater's output to
# the near or the far copy of the filtered net by its distance from the patch. A load must see the base net
# with even polarity. The loads are found first, so that the gates that drive them can be placed toward them.
lassign $metal_rewire from near far reach
set reach [expr {round($reach * 1000)}]
set loads {}
set frontier [list [net_of $from] 0]
while {[llength $frontier]} {
    lassign $frontier net inverted
    set frontier [lrange $frontier 2 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match spare_* [$inst getName]] || [[$inst getMaster] isSequential]} continue
        if {[is_repeater $inst]} {
            set output [$inst findITerm X]
            if {$output eq "NULL"} { set output [$inst findITerm Y] }
            lappend frontier [$output getNet] [expr {$inverted ^ ([[$output getMTerm] getName] eq "Y")}]
            continue
        }
        if {$inverted} { error "metal patch: [plain [$inst getName]] reads $from inverted" }
        lappend loads $iterm
    }
}
set targets {}
foreach iterm $loads {
    lassign [center [$iterm getInst]] x y
    set target [expr {abs($x - $anchor_x) + abs($y - $anchor_y) <= $reach ? $near : $far}]
    lappend targets $target
    dict lappend places $target [list $x $y]
}

# gates that lead to no load
# A copy of the filtered net with no load needs no gates, and neither do the repeaters on the way to it, so a
# gate whose output no kept gate, flop or moved load reads is left out, until none is.
set read_targets [lsort -unique $targets]
while {1} {
    set read [concat $read_targets [lmap {flop data register} $metal_flops { set data }]]
    foreach {name kind inputs output place} $metal_gates { lappend read {*}[lmap {pin net} $inputs { set net }] }
    set kept {}
    foreach {name kind inputs output place} $metal_gates {
        if {$name in $read} {
            lappend kept $name $kind $inputs $output $place
        } else {
            puts "metal patch: $name left out, no load reads it"
        }
    }
    if {[llength $kept] == [llength $metal_gates]} break
    set metal_gates $kept
}

global_route -start_incremental
set used {}

# flops
# Each keeps its clock leaf, its scan enable and its place in the scan chain, and takes D and the reset. Its
# output net, which the chain already uses, becomes the count bit, so the flops go in before the gates.
# A spare flop keeps its own name, so its output net takes the name of the RTL's register. The RTL check pairs
# registers by name first, and with the count bits unpaired its matching by behaviour gave up on every register
# that synthesis had renamed. Brackets are escaped as in the base's names, or the DEF reads a bus bit.
# Taken by their distance from the anchor alone, the second flop went to the next module by 1 um, where its
# nets have no buffer, so each flop after the first is taken nearest those before it.
set flop_places {}
foreach {name data register} $metal_flops {
    set inst [take_spare flop $flop_places]
    lappend flop_places [center $inst]
    add_place $inst [list $name $data]
    attach $inst D [net_of $data]
    attach $inst RESET_B [nearest_tap pix_reset $inst]
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        attach $inst Q [net_of $name]
        set output [net_of $name]
    }
    if {![$output rename [string map {[ \\[ ] \\]} $register]]} {
        error "metal patch: can't rename [$output getName] to $register"
    }
    dict set nets $name $output
    lassign [center $inst] x y
    lappend used [format "metal patch: %-15s flop   on %s at (%.1f, %.1f) um" $name [$inst getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# gates
# A gate goes nearest the cells on its nets, or where its entry says: nearest the cells of one net, or a fraction
# of the way from the cells of one net to those of another, as for a repeater on a long new net.
proc centroid {points} {
    set count [llength $points]
    list [expr {round([tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 0}]] / double($count))}] \
        [expr {round([tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 1}]] / double($count))}]
}
foreach {name kind inputs output place} $metal_gates {
    set names [concat [lmap {pin net} $inputs { set net }] $name]
    if {$place eq "-"} {
        set points [places_of $names]
    } elseif {[llength $place] == 1} {
        set points [places_of $place]
    } else {
        lassign $place from_net to_net fraction
        lassign [centroid [places_of $from_net]] from_x from_y
        lassign [centroid [places_of $to_net]] to_x to_y
        set points [list [list [expr {round($from_x + $fraction * ($to_x - $from_x))}] [expr {round($from_y + $fraction * ($to_y - $from_y))}]]]
    }
    set inst [take_spare $kind $points]
    add_place $inst $names
    foreach {pin net} $inputs {
        if {$net in {low high}} {
            regexp {^spare_(\d+)_} [$inst getName] -> module
            attach $inst $pin [$block findNet spare_${module}_$net]
        } elseif {[dict exists $taps $net]} {
            attach $inst $pin [nearest_tap $net $inst]
        } else {
            attach $inst $pin [net_of $net]
        }
    }
    attach $inst $output [net_of $name]
    lassign [center $inst] x y
    lappend used [format "metal patch: %-15s %-6s on %s at (%.1f, %.1f) um" $name $kind [$inst getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# loads moved
set moved 0
foreach iterm $loads target $targets {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    attach $inst $pin [net_of $target]
    lappend used "metal patch: [plain [$inst getName]]/$pin moved to $target"
    incr moved
}
if {$moved == 0} { error "metal patch: no logic load on $from" }
puts [join $used \n]

# The patch may change no cell: every instance keeps its name, master and place, after the wiring and again
# after the route.
proc same_cells {when} {
    set count 0
    foreach inst [$::block getInsts] {
        incr count
        set name [$inst getName]
        if {![dict exists $::cells_before $name] || [dict get $::cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            error "metal patch: cell $name is new or changed $when"
        }
    }
    if {$count != [dict size $::cells_before]} { error "metal patch: [expr {[dict size $::cells_before] - $count}] cells gone $when" }
    return $count
}
same_cells "by the wiring"

set rerouted [reroute_changed $pins_before $cells_before]
global_route -end_incremental
# The router's antenna cure would put in a diode for a filler cell, so it may only bridge in metal here.
lappend route_args -bridge_antennas
route_eco
set count [same_cells "by the route"]
puts "metal patch: [expr {[llength $metal_gates] / 5}] spare gates and [expr {[llength $metal_flops] / 3}] spare flops wired, $moved loads moved, $rerouted nets routed again, $count cells as in the base"

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog -remove_cells $physical_cells $::env(OUTPUT).v
