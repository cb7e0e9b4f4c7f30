source flow/settings.tcl
source flow/route_settings.tcl
source flow/corners.tcl

read_db $::env(INPUT).odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads
unset_case_analysis [get_ports {scan_en test_mode}]

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
proc dbu {value} { expr {round($value * $::units)} }
proc microns {value} { expr {double($value) / $::units} }
proc center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# spine and channels
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set row_bottoms [lsort -integer [dict keys $rows]]
set south_row [lsort -integer -index 0 [dict get $rows [lindex $row_bottoms 0]]]
set spine_y [expr {([lindex $south_row 0 2] + [lindex $row_bottoms end]) / 2}]
set core [$block getCoreArea]
set edges [list [$core xMin]]
foreach macro $south_row { lappend edges {*}[lrange $macro 0 1] }
lappend edges [$core xMax]
set channel_x {}
foreach {west east} $edges { lappend channel_x [expr {($west + $east) / 2}] }
set middle [expr {[llength $channel_x] / 2}]

proc nearest_column {x} {
    set best 0
    for {set column 1} {$column < [llength $::channel_x]} {incr column} {
        if {abs($x - [lindex $::channel_x $column]) < abs($x - [lindex $::channel_x $best])} { set best $column }
    }
    return $best
}

# clock cells and nets
proc clock_cell {master name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set size [$inst getMaster]
    $inst setLocation [expr {$x - [$size getWidth] / 2}] [expr {$y - [$size getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend ::designed $inst
    return $inst
}
# Nets take a suffix, since a written netlist cannot hold a cell and a net of one name
proc clock_net {name} {
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    return $net
}
proc output_of {inst} {
    foreach pin {X Y GCLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return $iterm }
    }
}
proc input_of {inst} {
    foreach pin {A CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return $iterm }
    }
}
proc is_gate {inst} { expr {[$inst findITerm GCLK] ne "NULL"} }
proc is_sram {iterm} { expr {[[[$iterm getInst] getMaster] getName] eq $::sram_master} }

# A clock's sinks come off its net. SRAM clock pins wait for the register tree, clock gates go to the top of the
# tree with their own loads, and the rest is returned.
set designed {}
set sram_pins {}
proc take_sinks {net} {
    set plain {}
    set gates {}
    foreach iterm [$net getITerms] {
        $iterm disconnect
        if {[is_sram $iterm]} {
            lappend ::sram_pins $iterm
        } elseif {[is_gate [$iterm getInst]]} {
            lappend gates [$iterm getInst]
        } else {
            lappend plain $iterm
        }
    }
    list $plain $gates
}

# Subtree roots that hang off one net and must end level with each other: {clock {root ...}}
set subtrees {}

# A gate whose loads spread along the spine gets a copy for each channel section, so that no gated branch has
# to cross the die. Each copy hangs where the taps do, so gated and free branches start level.
proc spread_gate {gate clock} {
    set loads {}
    foreach iterm [[[output_of $gate] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [center [$iterm getInst]] x y
        dict lappend loads [nearest_column $x] $iterm
    }
    set sections [lsort -integer -decreasing -index 1 [lmap {column members} $loads { list $column [llength $members] }]]
    set kept [lindex $sections 0 0]
    foreach section [lreverse $sections] {
        lassign $section column count
        if {$count >= $::gate_copy_minimum || $column == $kept} continue
        set members [dict get $loads $column]
        dict unset loads $column
        set nearest ""
        foreach other [dict keys $loads] {
            if {$nearest eq "" || abs($other - $column) < abs($nearest - $column)} { set nearest $other }
        }
        dict lappend loads $nearest {*}$members
    }
    # A copy adds its own stage ahead of its tree, so a section with more loads than a two-level tree serves
    # (gate_sinks) is cut from south to north into groups with a copy each. One copy of the V-by-One lanes' gate
    # over 768 registers ended so late that the levelling moved it onto the east arm's near net, which then
    # crossed the last channel and read 0.90 ns of slew at sign-off (run 127).
    dict for {column members} $loads {
        set x [lindex $::channel_x $column]
        set y $::spine_y
        set groups [expr {int(ceil([llength $members] / double($::gate_sinks)))}]
        set members [lsort -integer -index 1 [lmap iterm $members { list $iterm [lindex [center [$iterm getInst]] 1] }]]
        set count [llength $members]
        for {set group 0} {$group < $groups} {incr group} {
            set part [lrange $members [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
            set suffix [expr {$group == 0 ? "section$column" : "section${column}_$group"}]
            if {$column == $kept && $group == 0} {
                set copy $gate
                $gate swapMaster [$::db findMaster $::gate_cell]
                $gate setLocation $x $y
                lappend ::designed $gate
                set gated [[output_of $gate] getNet]
            } else {
                set copy [clock_cell $::gate_cell "[$gate getName]_$suffix" $x $y]
                foreach pin {GATE SCE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
                set gated [clock_net "[[[output_of $gate] getNet] getName]_$suffix"]
                [output_of $copy] connect $gated
            }
            foreach item $part {
                set iterm [lindex $item 0]
                if {[$iterm getNet] eq $gated} continue
                $iterm disconnect
                $iterm connect $gated
            }
            [$copy findITerm CLK] connect [arm_of $clock $column]
            dict lappend ::subtrees $clock $copy
        }
    }
}

# Spine trunks
# A clock's trunk runs from its pin along the middle of the spine to the middle channel. There it splits into a
# west and an east arm, which carry a tap and the gate copies at the mouth of every channel. Every sink goes to
# the section of the channel nearest it, so each tap is the same few stages from the pin and only the arms'
# wire sets them apart. One buffer cannot drive a whole arm with an edge inside the slew limit at the slow corner,
# so a repeater at the mouth of the last channel but one drives the outermost channel alone. The middle channel
# has an arm of its own, since with it the west arm's far loads read 0.80 ns of slew at sign-off (run 119).
# Each side's arm is two buffers at the middle. The inner one drives the channels next to the middle and the
# outer one the channel with the repeater, since one buffer for both misses the slew limit at the repeater.
proc spine_trunk {clock path} {
    set net [$::block findNet $clock]
    lassign [take_sinks $net] plain gates
    # An inverter has no inner stage and drives a loaded trunk net faster, so a trunk of an even number of stages
    # is built of inverters.
    set master $::trunk_cell
    if {[llength $path] % 2 == 0} { set master $::trunk_inverter }
    set stage 0
    foreach point $path {
        set inst [clock_cell $master ${clock}_trunk_$stage {*}$point]
        [input_of $inst] connect $net
        set net [clock_net ${clock}_trunk_$stage]
        [output_of $inst] connect $net
        incr stage
    }
    foreach side {west east} {
        set arm [clock_cell $::trunk_cell ${clock}_arm_$side $::middle_x $::spine_y]
        [input_of $arm] connect $net
        set near [clock_net ${clock}_arm_$side]
        [output_of $arm] connect $near
        set arm [clock_cell $::trunk_cell ${clock}_arm_${side}_outer $::middle_x $::spine_y]
        [input_of $arm] connect $net
        set outer [clock_net ${clock}_arm_${side}_outer]
        [output_of $arm] connect $outer
        set repeater [clock_cell $::trunk_cell ${clock}_arm_${side}_far \
            [lindex $::channel_x [outer_column $side]] $::spine_y]
        [input_of $repeater] connect $outer
        set far [clock_net ${clock}_arm_${side}_far]
        [output_of $repeater] connect $far
        dict set ::arms $clock $side [list $near $outer $far]
    }
    set arm [clock_cell $::trunk_cell ${clock}_arm_middle $::middle_x $::spine_y]
    [input_of $arm] connect $net
    set middle [clock_net ${clock}_arm_middle]
    [output_of $arm] connect $middle
    dict set ::arms $clock middle [list $middle $middle $middle]
    set sections {}
    foreach iterm $plain {
        lassign [center [$iterm getInst]] x y
        dict lappend sections [nearest_column $x] $iterm
    }
    # A section with more sinks than a tree of two or three levels serves is cut from south to north into
    # groups of equal count, each with a tap of its own on the arm. The tree builder gave a tap of 1,700 sinks
    # four levels, 0.2 ns more than the others, and the latest tap sets the level of every subtree.
    dict for {column members} $sections {
        set groups [expr {int(ceil([llength $members] / double($::tap_sinks)))}]
        set members [lsort -integer -index 1 [lmap iterm $members { list $iterm [lindex [center [$iterm getInst]] 1] }]]
        set count [llength $members]
        for {set group 0} {$group < $groups} {incr group} {
            set part [lrange $members [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
            set name [expr {$groups == 1 ? "${clock}_tap_$column" : "${clock}_tap_${column}_$group"}]
            set tap [clock_cell $::trunk_cell $name [lindex $::channel_x $column] $::spine_y]
            [input_of $tap] connect [arm_of $clock $column]
            set tap_net [clock_net $name]
            [output_of $tap] connect $tap_net
            foreach item $part { [lindex $item 0] connect $tap_net }
            dict lappend ::subtrees $clock $tap
        }
    }
    foreach gate $gates { spread_gate $gate $clock }
}
proc outer_column {side} { expr {$side eq "west" ? 1 : [llength $::channel_x] - 2} }
proc arm_of {clock column} {
    if {$column == $::middle} { return [lindex [dict get $::arms $clock middle] 0] }
    set side [expr {$column < $::middle ? "west" : "east"}]
    lassign [dict get $::arms $clock $side] near outer far
    if {$column == 0 || $column == [llength $::channel_x] - 1} { return $far }
    expr {$column == [outer_column $side] ? $outer : $near}
}
set middle_x [lindex $channel_x $middle]
set arms {}

# link_clk enters at the southwest corner and climbs the west channel to the spine.
set west_x [lindex $channel_x 0]
spine_trunk link_clk [list [list $west_x [expr {[lindex $row_bottoms 0] + [dbu 10]}]] [list $west_x $spine_y]]

# pix_clk enters on the east edge beside the spine.
set east_x [expr {[$core xMax] - [dbu 20]}]
spine_trunk pix_clk [list [list $east_x $spine_y]]

detailed_placement
global_connect

# trees below the taps and gates; hclk has no gate and is built whole
set tree_nets [list hclk]
dict for {clock roots} $subtrees {
    foreach root $roots { lappend tree_nets [[[output_of $root] getNet] getName] }
}
clock_tree_synthesis -clk_nets $tree_nets -max_skew $clock_max_skew -buf_list $clock_cells

# SRAM clock pins on the register tree
# The tree builder would give the macros a tree of their own, clocked well before the registers. Each SRAM clock pin
# joins the nearest free leaf of its clock instead, or a buffer of its own off that leaf's driver when the leaf is
# far, so that it stands at the registers' level.
proc clock_source {inst} {
    set gated 0
    while {1} {
        set net [[input_of $inst] getNet]
        if {[llength [$net getBTerms]] > 0} { return [list [[lindex [$net getBTerms] 0] getName] $gated] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return [list "" $gated] }
        if {[is_gate $driver]} { set gated 1 }
        set inst $driver
    }
}
set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_cells} continue
    set net [[output_of $inst] getNet]
    if {$net eq "NULL"} continue
    set registers 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} { incr registers }
    }
    if {$registers == 0} continue
    lassign [clock_source $inst] clock gated
    if {!$gated} { lappend leaves [list $clock $inst {*}[center $inst]] }
}
foreach iterm $sram_pins {
    set clock [expr {[[$iterm getMTerm] getName] eq "clk0" ? "link_clk" : "pix_clk"}]
    lassign [center $iterm] x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf leaf_clock inst leaf_x leaf_y
        if {$leaf_clock ne $clock} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set macro [[$iterm getInst] getName]
    if {$best_distance <= [dbu $sram_reach]} {
        $iterm connect [[output_of $best] getNet]
    } else {
        lassign [center $best] leaf_x leaf_y
        set buffer [clock_cell [lindex $clock_cells 0] ${macro}_[[$iterm getMTerm] getName]_buffer \
            [expr {($x + $leaf_x) / 2}] [expr {($y + $leaf_y) / 2}]]
        [input_of $buffer] connect [[input_of $best] getNet]
        set net [clock_net ${macro}_[[$iterm getMTerm] getName]]
        [output_of $buffer] connect $net
        $iterm connect $net
    }
    puts [format "clock tree: %s/%s by %s, %.0f um" $macro [[$iterm getMTerm] getName] [$best getName] [microns $best_distance]]
}
detailed_placement
global_connect

# level subtrees
# The gates add a stage and the taps' trees differ in depth, so the early subtrees get delay cells at their root
# until their latest sink at the slow corner is within the tolerance of the latest one of the clock.
proc late_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {![regexp {\^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} { error "clock tree: no arrival at $pin" }
    return $late
}
proc sinks_below {root} {
    set found {}
    set queue [list $root]
    while {[llength $queue] > 0} {
        set queue [lassign $queue inst]
        foreach iterm [[[output_of $inst] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[[$load getMaster] getName] in [concat $::clock_cells $::pad_cells] || [is_gate $load]} {
                lappend queue $load
            } else {
                lappend found "[$load getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latest {}
dict for {clock roots} $subtrees {
    foreach root $roots {
        set pins [sinks_below $root]
        set times [lmap pin $pins { late_arrival [get_pins $pin] }]
        set last [lindex [lsort -real -decreasing -index 1 [lmap pin $pins time $times { list $pin $time }]] 0 0]
        dict set latest $clock $root [get_pins $last]
    }
}
# The taps carry most registers and set the level. A gate copy whose small, scattered group still ends later is
# moved up to the net ahead of its arm, which gains it the arm's stage.
set targets {}
dict for {clock roots} $latest {
    set times [dict map {root pin} $roots { late_arrival $pin }]
    set taps [dict filter $times script {root time} { string match *_tap_* [$root getName] }]
    set target [tcl::mathfunc::max {*}[dict values $taps]]
    dict set targets $clock $target
    set promoted 0
    dict for {root time} $times {
        if {$time < $target + $level_tolerance} continue
        set input [input_of $root]
        set arm ""
        foreach iterm [[$input getNet] getITerms] { if {[$iterm isOutputSignal]} { set arm [$iterm getInst] } }
        # The trunk's net must not reach out to the outer channels, whose arm and repeater keep its slew in bounds.
        if {[string match *_arm_*_far [$arm getName]] || [string match *_arm_*_outer [$arm getName]]} continue
        $input disconnect
        $input connect [[input_of $arm] getNet]
        incr promoted
    }
    puts [format "clock tree: %s taps end by %.3f ns, %d gate copies moved ahead of their arm" $clock $target $promoted]
}
estimate_parasitics -placement
for {set round 0} {$round < 8} {incr round} {
    set padded 0
    dict for {clock roots} $latest {
        set target [dict get $targets $clock]
        set times [dict map {root pin} $roots { late_arrival $pin }]
        dict for {root time} $times {
            set gap [expr {$target - $time}]
            if {$gap < $level_tolerance} continue
            set master ""
            foreach {cell delay} $pad_delays { if {$gap >= $delay} { set master $cell; break } }
            if {$master eq ""} continue
            set input [input_of $root]
            set pad [clock_cell $master [$root getName]_pad$round {*}[center $root]]
            [input_of $pad] connect [$input getNet]
            $input disconnect
            set padded_net [clock_net [$root getName]_pad$round]
            [output_of $pad] connect $padded_net
            $input connect $padded_net
            incr padded
        }
        puts [format "clock tree: %s round %d, subtrees %.3f to %.3f ns, %d padded" $clock $round \
            [tcl::mathfunc::min {*}[dict values $times]] [tcl::mathfunc::max {*}[dict values $times]] $padded]
    }
    if {$padded == 0} break
    detailed_placement
    estimate_parasitics -placement
}
foreach inst $designed { $inst setDoNotTouch 1 }

# link reset trunk
# The placement repair buffered the link reset as one tree from the synchronizer at the southwest corner, and
# its release reached the engines' write requests through 33 buffers in series, 8.7 ns, so recovery missed by
# 0.33 ns (run 115). Before that, the branch to the far write stages went round by the north side of the spine
# (run 082). The reset therefore gets a trunk of its own like the clocks': up the west channel and along the
# spine below the clock arms, with a branch at every channel that takes the loads nearest that channel.
# The old tree's buffers, left driving nothing, go.
foreach inst [$block getInsts] {
    if {[string match {u_steer.bank_write\[*\]*} [string map {\\ {}} [$inst getName]]]} { set write_stage $inst; break }
}
set reset_net [[$write_stage findITerm RESET_B] getNet]
while {1} {
    set driver ""
    foreach iterm [$reset_net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![regexp {__(clk)?buf_\d+$} [[$driver getMaster] getName]]} break
    set reset_net [[$driver findITerm A] getNet]
}
set reset_loads {}
set queue [list $reset_net]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {__(clk)?buf_\d+$} [[$load getMaster] getName]] && ![$load isDoNotTouch]} {
            lappend queue [[$load findITerm X] getNet]
        } else {
            lappend reset_loads $iterm
        }
    }
}
proc reset_buffer {name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $::reset_trunk_cell] $name]
    set size [$inst getMaster]
    $inst setLocation [expr {$x - [$size getWidth] / 2}] [expr {$y - [$size getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_net]
    [$inst findITerm X] connect $net
    lappend ::reset_cells $inst
    return $inst
}
set reset_cells {}
# halfway between the spine's middle, where the clock arms run, and its south edge
set reset_y [expr {($spine_y + [lindex $south_row 0 2]) / 2}]
lassign [$driver getLocation] source_x source_y
set source [reset_buffer link_reset_source $source_x $source_y]
[$source findITerm A] connect $reset_net
set feed [[$source findITerm X] getNet]
set groups {}
foreach iterm $reset_loads {
    dict lappend groups [nearest_column [lindex [center [$iterm getInst]] 0]] $iterm
}
# Each branch feeds a tree that halves its loads along the longer side of their box, twice per level, down to
# groups of at most 48 loads (reset_group) within a box of 300 um (reset_reach), with a buffer at the middle of
# every part. The repair buffered a branch's loads over a whole channel as a chain of 20 buffers (run 120).
proc reset_tree {net loads name} {
    set xs [lmap iterm $loads { lindex [center [$iterm getInst]] 0 }]
    set ys [lmap iterm $loads { lindex [center [$iterm getInst]] 1 }]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set span [tcl::mathfunc::max [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set buffer [reset_buffer $name $x $y]
    [$buffer findITerm A] connect $net
    set output [[$buffer findITerm X] getNet]
    if {[llength $loads] <= $::reset_group && $span <= [dbu $::reset_reach]} {
        foreach iterm $loads {
            set load [$iterm getInst]
            set held [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $output
            $load setDoNotTouch $held
        }
        return
    }
    set parts [list $loads]
    for {set cut 0} {$cut < 2} {incr cut} {
        set halves {}
        foreach part $parts {
            set points [lmap iterm $part { list $iterm {*}[center [$iterm getInst]] }]
            set width [expr {[tcl::mathfunc::max {*}[lmap point $points { lindex $point 1 }]] - \
                [tcl::mathfunc::min {*}[lmap point $points { lindex $point 1 }]]}]
            set height [expr {[tcl::mathfunc::max {*}[lmap point $points { lindex $point 2 }]] - \
                [tcl::mathfunc::min {*}[lmap point $points { lindex $point 2 }]]}]
            set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
            set middle [expr {[llength $points] / 2}]
            lappend halves [lmap point [lrange $points 0 [expr {$middle - 1}]] { lindex $point 0 }]
            lappend halves [lmap point [lrange $points $middle end] { lindex $point 0 }]
        }
        set parts $halves
    }
    set index 0
    foreach part $parts {
        if {[llength $part] > 0} { reset_tree $output $part ${name}_$index }
        incr index
    }
}

set branches 0
for {set column 0} {$column <= [tcl::mathfunc::max {*}[dict keys $groups]]} {incr column} {
    set x [lindex $channel_x $column]
    set trunk [reset_buffer link_reset_trunk_$column $x $reset_y]
    [$trunk findITerm A] connect $feed
    set feed [[$trunk findITerm X] getNet]
    if {![dict exists $groups $column]} continue
    reset_tree $feed [dict get $groups $column] link_reset_branch_$column
    incr branches
}
# hresetn trunk
# The placement repair buffered hresetn from its north pin as one chain of 33 buffers to the farthest register
# file, 8.3 ns, and recovery missed by 0.11 ns (run 127). It gets a trunk as well, in the spine's north half:
# from its pin's buffer down the nearest channel, then west and east, with a branch tree at every channel.
set port_net [[$block findBTerm hresetn] getNet]
set port_buffer ""
foreach iterm [$port_net getITerms] { set port_buffer [$iterm getInst] }
if {[llength [$port_net getITerms]] != 1 || ![regexp {__buf_\d+$} [[$port_buffer getMaster] getName]]} {
    error "clock tree: hresetn does not drive one port buffer"
}
set root_net [[$port_buffer findITerm X] getNet]
set hreset_loads {}
set queue [list $root_net]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {__(clk)?buf_\d+$} [[$load getMaster] getName]] && ![$load isDoNotTouch]} {
            lappend queue [[$load findITerm X] getNet]
        } else {
            lappend hreset_loads $iterm
        }
    }
}
set hreset_y [expr {($spine_y + [lindex $row_bottoms end]) / 2}]
lassign [$port_buffer getLocation] source_x source_y
set source [reset_buffer hresetn_source $source_x $source_y]
[$source findITerm A] connect $root_net
set groups {}
foreach iterm $hreset_loads {
    dict lappend groups [nearest_column [lindex [center [$iterm getInst]] 0]] $iterm
}
set entry [nearest_column $source_x]
set feeds [dict create $entry [[$source findITerm X] getNet]]
set order [list $entry]
for {set column [expr {$entry - 1}]} {$column >= 0} {incr column -1} { lappend order $column }
for {set column [expr {$entry + 1}]} {$column < [llength $channel_x]} {incr column} { lappend order $column }
set branches 0
foreach column $order {
    set previous [expr {$column == $entry ? $entry : ($column < $entry ? $column + 1 : $column - 1)}]
    set trunk [reset_buffer hresetn_trunk_$column [lindex $channel_x $column] $hreset_y]
    [$trunk findITerm A] connect [dict get $feeds $previous]
    dict set feeds $column [[$trunk findITerm X] getNet]
    if {![dict exists $groups $column]} continue
    reset_tree [dict get $feeds $column] [dict get $groups $column] hresetn_branch_$column
    incr branches
}
puts "clock tree: hresetn trunk from [$port_buffer getName] with $branches branches over [llength $hreset_loads] loads"

# The trunks' nets are held as well, so that no later repair strings small buffers between the trunk buffers.
foreach inst $reset_cells {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
}
set swept 0
while {1} {
    set dead {}
    foreach inst [$block getInsts] {
        if {![regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} { lappend dead $inst }
    }
    if {[llength $dead] == 0} break
    foreach inst $dead {
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
    incr swept [llength $dead]
}
puts "clock tree: link reset trunk from [$driver getName] with $branches branches over [llength $reset_loads] loads, $swept buffers swept"

# repair on the built tree
# The port budgets count from the tree's mean arrival, so the constraints are read again, in both modes. Setup
# and hold are repaired at both corners, hold with a margin. The packer loop keeps its aim, since the tree's
# skew inside the packer takes about 0.36 ns from it (run 094).
set ::clock_tree_built 1
read_modes
source flow/packer_loop.tcl
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
estimate_parasitics -placement
report_modes "clock tree"

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
