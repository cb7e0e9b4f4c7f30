source flow/settings.tcl
source flow/route_settings.tcl
source flow/corners.tcl

read_db $::env(INPUT).odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads
set block [ord::get_db_block]
set db [ord::get_db]

source flow/eco_reroute.tcl
lassign [snapshot] pins_before cells_before

# The database keeps the backslashes of escaped names, and the patch names them as the netlist does.
set insts {}
foreach inst [$block getInsts] { dict set insts [string map {\\ {}} [$inst getName]] $inst }
set nets {}
foreach net [$block getNets] { dict set nets [string map {\\ {}} [$net getName]] $net }

# The fillers in the packer region make way for the new cells, and fill comes back at the end.
set region [$block findRegion packer]
set fence [lindex [$region getBoundaries] 0]
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} continue
    set box [$inst getBBox]
    if {[$box xMax] <= [$fence xMin] || [$box xMin] >= [$fence xMax] || [$box yMax] <= [$fence yMin] || [$box yMin] >= [$fence yMax]} continue
    dict unset insts [$inst getName]
    odb::dbInst_destroy $inst
    incr fillers
}
puts "eco patch: $fillers fill cells taken out of the packer region"

global_route -start_incremental

# logic patch, from flow/eco_cones.py
# A dead base gate that the patch reuses keeps its name and master, takes the new gate's pins, joins the packer's
# group, and is placed again like a new cell, because where it stood has nothing to do with its new pins.
proc patch_net {where name} {
    if {$where eq "base"} {
        if {![dict exists $::nets $name]} { error "eco patch: no base net $name" }
        return [dict get $::nets $name]
    }
    if {![dict exists $::nets $name]} {
        set net [odb::dbNet_create $::block [string map {/ _} $name]]
        dict set ::nets $name $net
    }
    return [dict get $::nets $name]
}

proc attach {inst pin net} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco patch: [$inst getName] has no pin $pin" }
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

# The new flops are scan flops like every other, so each takes the scan form of its master.
proc scan_master {master} {
    regexp {^(.*)_(\d+)$} $master -> family size
    foreach {plain scan} $::scan_pairs {
        if {$family eq $plain} { return ${scan}_$size }
    }
    error "eco patch: no scan form of $master"
}

set group [$block findGroup packer]
set new_cells {}
set choices {}
set reused {}
set new_registers {}
set old_nets {}
set file [open $::env(PATCH)]
foreach line [split [read $file] \n] {
    if {$line eq "" || [string match #* $line]} continue
    set kind [lindex $line 0]
    switch $kind {
        cell - register {
            lassign $line kind name master connections clock
            if {$kind eq "register"} { set master [scan_master $master] }
            # A bracket in a new cell's name is escaped as in the base's names, or the DEF reads it as a bus bit.
            set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
            if {$inst eq "NULL"} { error "eco patch: can't create $name of $master" }
            $group addInst $inst
            dict set insts $name $inst
            foreach connection $connections {
                lassign $connection pin where net
                attach $inst $pin [patch_net $where $net]
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                attach $inst [[$iterm getMTerm] getName] [patch_net new $name/[[$iterm getMTerm] getName]]
            }
            lappend new_cells $inst
            if {$kind eq "register"} {
                lappend new_registers [list $inst $clock]
                dict set nets $name/Q [[$inst findITerm Q] getNet]
            }
        }
        reuse {
            lassign $line kind name spare connections
            set inst [dict get $insts $spare]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
                lappend old_nets [$iterm getNet]
                $iterm disconnect
            }
            dict set insts $name $inst
            foreach connection $connections {
                lassign $connection pin where net
                attach $inst $pin [patch_net $where $net]
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                attach $inst [[$iterm getMTerm] getName] [patch_net new $name/[[$iterm getMTerm] getName]]
            }
            if {[$inst getGroup] eq "NULL"} { $group addInst $inst }
            lappend reused $inst
        }
        move {
            lassign $line kind original where net loads
            set target [patch_net $where $net]
            lappend old_nets [dict get $nets $original]
            foreach load $loads {
                lassign $load name pin
                attach [dict get $insts $name] $pin $target
            }
        }
        choose {
            lassign $line kind name pin options
            lappend choices [list $name $pin $options]
        }
        rewire {
            lassign $line kind name pin where net
            set inst [dict get $insts $name]
            lappend old_nets [[$inst findITerm $pin] getNet]
            attach $inst $pin [patch_net $where $net]
        }
    }
}
close $file

# Register outputs take the register's name, as in the netlist of the second revision.
foreach entry $new_registers {
    set inst [lindex $entry 0]
    regsub {\$_\w+_$} [$inst getName] {} name
    [[$inst findITerm Q] getNet] rename $name
}
puts "eco patch: [llength $new_cells] cells added, [llength $new_registers] of them flops, [llength $reused] dead base gates reused"

# dead base gates
set removed {}
set pending [lmap net $old_nets { $net getName }]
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
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { incr outputs }
        }
        if {$outputs > 0} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [[$iterm getNet] getName] }
        }
        lappend removed [$inst getName]
        dict unset insts [string map {\\ {}} [$inst getName]]
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0} {
        dict unset nets [string map {\\ {}} [$net getName]]
        odb::dbNet_destroy $net
    }
}
puts "eco patch: [llength $removed] dead base gates removed"

# first places
# Each new or reused cell goes to the middle of the cells it connects to, repeated until chains of new cells settle.
# Nets of more than 20 pins, such as resets, would pull every cell to their middle, so they are left out.
proc connected_center {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 20} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
            lassign [$cell getLocation] cell_x cell_y
            incr x $cell_x
            incr y $cell_y
            incr count
        }
    }
    if {$count == 0} { return "" }
    list [expr {$x / $count}] [expr {$y / $count}]
}
set moving [concat $new_cells $reused]
foreach inst $reused { $inst setPlacementStatus NONE }
for {set round 0} {$round < 30} {incr round} {
    foreach inst $moving {
        set center [connected_center $inst]
        if {$center eq ""} { set center [list [expr {([$fence xMin] + [$fence xMax]) / 2}] [expr {([$fence yMin] + [$fence yMax]) / 2}]] }
        lassign $center x y
        set x [expr {min(max($x, [$fence xMin]), [$fence xMax] - [[$inst getMaster] getWidth])}]
        set y [expr {min(max($y, [$fence yMin]), [$fence yMax] - [[$inst getMaster] getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# Only new and reused cells move into legal places.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $moving $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# scan and clock of the new flops
# Each new flop takes the clock leaf, scan enable and chain place of the nearest scan flop of its own clock, and
# shifts right ahead of it.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "eco patch: no driver on clock net [$net getName]" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        set net [$input getNet]
    }
}

# The chain may pass repair buffers, hold delay cells and inverters between two flops.
proc scan_next {inst} {
    set nets [list [[$inst findITerm Q] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set cell [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} { return [list $iterm $cell] }
            if {[regexp {__(buf|inv|clkbuf|clkinv|clkdlybuf|dlygate|dlymetal)} [[$cell getMaster] getName]]} {
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list $bterm ""] }
        }
    }
    return ""
}

proc chain_end {inst} {
    set seen 0
    while {1} {
        set next [scan_next $inst]
        if {$next eq ""} { error "eco patch: the chain through [$inst getName] has no end" }
        lassign $next term cell
        if {$cell eq ""} { return [$term getName] }
        set inst $cell
        if {[incr seen] > 5000} { error "eco patch: the chain through [$inst getName] loops" }
    }
}

set chain_flops {}
foreach entry $new_registers {
    lassign $entry inst clock
    lassign [$inst getLocation] x y
    set best ""
    foreach other [$block getInsts] {
        if {$other eq $inst || [$other findITerm SCD] eq "NULL" || [lsearch -exact $new_cells $other] >= 0} continue
        if {![string match u_packer.* [$other getName]]} continue
        if {[[$other findITerm SCD] getNet] eq "NULL"} continue
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best ne "" && $distance >= $best_distance} continue
        if {[clock_source $other] ne $clock} continue
        set best $other
        set best_distance $distance
    }
    if {$best eq ""} { error "eco patch: no scan flop of $clock near [$inst getName]" }
    attach $inst CLK [[$best findITerm CLK] getNet]
    attach $inst SCE [[$best findITerm SCE] getNet]
    attach $inst SCD [[$best findITerm SCD] getNet]
    attach $best SCD [[$inst findITerm Q] getNet]
    set port [chain_end $inst]
    regexp {\[(\d+)\]} $port -> chain
    dict incr chain_flops $chain
    puts [format "eco patch: %s on %s, ahead of %s in chain %d, clock net %s" [$inst getName] $clock [$best getName] \
        $chain [[[$inst findITerm CLK] getNet] getName]]
}

# A new flop's set or reset comes from the copy of its net that serves the nearest flop.
foreach choice $choices {
    lassign $choice name pin options
    set inst [dict get $insts $name]
    lassign [$inst getLocation] x y
    set best ""
    foreach option $options {
        foreach iterm [[dict get $nets $option] getITerms] {
            if {[[$iterm getMTerm] getName] ne $pin || [$iterm getInst] eq $inst} continue
            lassign [[$iterm getInst] getLocation] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $option
                set best_distance $distance
            }
        }
    }
    attach $inst $pin [dict get $nets $best]
    puts [format "eco patch: %s/%s on %s, %.1f um from the flop it shares with" [$inst getName] $pin $best \
        [expr {$best_distance / 1000.0}]]
}

# chain table for the scan checks
set stitch [open $::env(STITCH_LOG)]
set table [open $::env(OUTPUT).chains w]
foreach line [split [read $stitch] \n] {
    if {[regexp {^scan stitch: chain\s+(\d+)\s+(\S+)\s+(\d+) flops} $line -> chain clock count]} {
        if {[dict exists $chain_flops $chain]} { incr count [dict get $chain_flops $chain] }
        puts $table [format "scan stitch: chain %2d %-8s %5d flops" $chain $clock $count]
    }
}
close $stitch
close $table

puts "eco patch: [reroute_changed $pins_before $cells_before] nets routed again"
global_route -end_incremental
route_eco

write_db $::env(OUTPUT).odb
