source flow/settings.tcl
source flow/views.tcl
source flow/scan_chains.tcl

read_db $::env(INPUT).odb
set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The chain's scan input and output tap the functional Q net, or Q_N on flops that only use that.
proc output_net {inst} {
    foreach pin {Q Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} { return $net }
    }
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    [$inst findITerm Q] connect $net
    return $net
}

# First stages' output nets are held untouched from global placement on, so the chain's wire lifts that
# hold while it joins them.
proc join_net {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

# Clock of a register: the port reached back through buffers, inverters and clock gates.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "scan stitch: no driver on clock net [$net getName]" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        set net [$input getNet]
    }
}

# scan flops by clock; chains shift on the rising edge only
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[$inst findITerm CLK_N] ne "NULL"} { error "scan stitch: [$inst getName] takes the falling edge" }
    dict lappend flops [clock_source $inst] $inst
}

# synchronizer first stages, which no chain may end on
# The database keeps the backslashes of escaped names, so they go before the match.
proc is_first_stage {inst} {
    string match $::first_stage_pattern [string map {\\ {}} [$inst getName]]
}

proc second_stage {inst} {
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} { return [$iterm getInst] }
    }
    return ""
}

proc nearest {inst others} {
    lassign [center $inst] x y
    set best ""
    foreach other $others {
        lassign [center $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}

# Each domain's flops are cut into vertical slabs of equal count, one slab a chain, west to east. A chain runs
# up the west half of its slab and back down the east half in rows of 20 um, so both ends stay near the south
# edge where the scan pins are.
set row_pitch [expr {20 * [$block getDbUnitsPerMicron]}]
set chain 0
set report {}
set old_outputs {}
foreach {clock count} $scan_chain_clocks {
    if {![dict exists $flops $clock]} { error "scan stitch: no scan flops on $clock" }
    set members [lsort -integer -index 1 [lmap inst [dict get $flops $clock] {list $inst {*}[center $inst]}]]
    set total [llength $members]
    for {set slab 0} {$slab < $count} {incr slab} {
        set part [lrange $members [expr {$slab * $total / $count}] [expr {($slab + 1) * $total / $count - 1}]]
        set part [lsort -integer -index 1 $part]
        set half [expr {[llength $part] / 2}]
        set order {}
        foreach side {west east} cells [list [lrange $part 0 [expr {$half - 1}]] [lrange $part $half end]] {
            set rows {}
            foreach cell $cells { dict lappend rows [expr {[lindex $cell 2] / $row_pitch}] $cell }
            set keys [lsort -integer [dict keys $rows]]
            if {$side eq "east"} { set keys [lreverse $keys] }
            set flip 0
            foreach key $keys {
                set row [lsort -integer -index 1 [dict get $rows $key]]
                if {$flip} { set row [lreverse $row] }
                set flip [expr {!$flip}]
                lappend order {*}[lmap cell $row {lindex $cell 0}]
            }
        }
        # A first stage shifts straight into its own second stage, or into the nearest flop of the chain where the
        # second stage is in another chain. Its output net, which no repair may buffer, then stays short instead
        # of running to whichever flop comes next in the row.
        foreach inst $order {
            if {![is_first_stage $inst]} continue
            set order [lsearch -all -inline -not -exact $order $inst]
            set next [second_stage $inst]
            if {[lsearch -exact $order $next] < 0} { set next [nearest $inst $order] }
            set order [linsert $order [lsearch -exact $order $next] $inst]
        }
        # The last flop that is no first stage takes the end of the chain.
        set last [expr {[llength $order] - 1}]
        while {$last > 0 && [is_first_stage [lindex $order $last]]} { incr last -1 }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

        # stitch
        set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $order {
            join_net [$inst findITerm SCD] $source
            set source [output_net $inst]
        }
        set port [$block findBTerm "scan_out\[$chain\]"]
        lappend old_outputs [[$port getNet] getName]
        $port disconnect
        $port connect $source
        lappend report [format "scan stitch: chain %2d %-8s %5d flops" $chain $clock [llength $order]]
        incr chain
    }
}
if {$chain != [llength [lsearch -all -glob [lmap port [$block getBTerms] {$port getName}] scan_in*]]} {
    error "scan stitch: $chain chains for [llength [$block findBTerm scan_in]] scan inputs"
}

# The old scan_out nets keep their names and the tie cells that drove them; left in place they
# would drive the ports a second time in a written netlist, so their dead cones go.
set pending $old_outputs
while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0} continue
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [[$iterm getNet] getName] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}

puts [join $report \n]

write_db $::env(OUTPUT).odb
