source flow/settings.tcl
source flow/views.tcl

read_db $::env(INPUT).odb
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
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
if {[llength $row_bottoms] != 2} { error "spare cells: [llength $row_bottoms] macro rows, not two" }
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $units)}]
set south_row [lsort -integer -index 0 [dict get $rows [lindex $row_bottoms 0]]]
set north_row [lsort -integer -index 0 [dict get $rows [lindex $row_bottoms 1]]]
set spine_bottom [expr {[lindex $south_row 0 2] + $halo}]
set spine_top [expr {[lindex $row_bottoms 1] - $halo}]

# module sites
set sites {}
set spine_height [expr {$spine_top - $spine_bottom}]
set columns {}
foreach macros [list $south_row $north_row] near [list [lindex $south_row 0 2] [lindex $row_bottoms 1]] \
    far [list [$core yMin] [$core yMax]] {
    set edges [list [$core xMin]]
    foreach macro $macros { lappend edges {*}[lrange $macro 0 1] }
    lappend edges [$core xMax]
    foreach {west east} $edges {
        set x [expr {($west + $east) / 2}]
        lappend sites [list $x [expr {$near + ($far - $near) / 4}]] [list $x [expr {$near + 3 * ($far - $near) / 4}]]
    }
    if {$columns eq ""} {
        foreach {west east} $edges { lappend columns [expr {($west + $east) / 2}] }
        foreach macro $macros { lappend columns [expr {([lindex $macro 0] + [lindex $macro 1]) / 2}] }
    }
}
foreach x [lsort -integer $columns] {
    for {set row 0} {$row < $spare_spine_rows} {incr row} {
        lappend sites [list $x [expr {$spine_bottom + round(($row + 0.5) * $spine_height / $spare_spine_rows)}]]
    }
}

# A module pushes aside whatever the legalizer finds under it, and on the grid points themselves that was the
# engines' product logic, whose paths then missed setup (run 097). Each site therefore moves to the emptiest
# module-sized box within a window around its grid point, clear of the macros' halos, with the grid point's
# own distance breaking ties.
set bin [expr {round($spare_bin * $units)}]
set used {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} continue
    set box [$inst getBBox]
    set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
    dict incr used $key [expr {[$box dx] / 1000 * [$box dy] / 1000}]
}
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set half_x [expr {round($spare_box_x * $units / 2)}]
set half_y [expr {round($spare_box_y * $units / 2)}]
set window [expr {round($spare_window * $units)}]
set moved_sites {}
foreach site $sites {
    lassign $site grid_x grid_y
    set best ""
    for {set dx -$window} {$dx <= $window} {incr dx $bin} {
        for {set dy -$window} {$dy <= $window} {incr dy $bin} {
            set x [expr {$grid_x + $dx}]
            set y [expr {$grid_y + $dy}]
            set box [list [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]]
            if {[lindex $box 0] < [$core xMin] || [lindex $box 2] > [$core xMax] || [lindex $box 1] < [$core yMin] || [lindex $box 3] > [$core yMax]} continue
            set clear 1
            foreach macro $blocked {
                if {[lindex $box 0] < [lindex $macro 2] && [lindex $macro 0] < [lindex $box 2] && [lindex $box 1] < [lindex $macro 3] && [lindex $macro 1] < [lindex $box 3]} { set clear 0 }
            }
            if {!$clear} continue
            set area 0
            for {set bx [expr {[lindex $box 0] / $bin}]} {$bx <= [lindex $box 2] / $bin} {incr bx} {
                for {set by [expr {[lindex $box 1] / $bin}]} {$by <= [lindex $box 3] / $bin} {incr by} {
                    if {[dict exists $used $bx,$by]} { incr area [dict get $used $bx,$by] }
                }
            }
            set cost [list $area [expr {abs($dx) + abs($dy)}]]
            if {$best eq "" || [lindex $cost 0] < [lindex $best_cost 0] || ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
                set best [list $x $y]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} { error "spare cells: no room near ([expr {$grid_x / 1000.0}], [expr {$grid_y / 1000.0}]) um" }
    lappend moved_sites $best
}
set sites $moved_sites

# registers and their clocks
# A register's clock is the port reached back through buffers, inverters and clock gates.
set clock_of_net {}
proc clock_port {net} {
    set start [$net getName]
    if {[dict exists $::clock_of_net $start]} { return [dict get $::clock_of_net $start] }
    set port ""
    for {set depth 0} {$depth < 20} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            set port [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    dict set ::clock_of_net $start $port
    return $port
}

set registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    if {[$inst findITerm GCLK] ne "NULL"} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set port [clock_port [$clock_pin getNet]]
    if {$port eq ""} continue
    lappend registers [list {*}[center $inst] $port]
}
puts "spare cells: [llength $registers] registers on [llength [lsort -unique [lmap item $registers {lindex $item 2}]]] clocks"

proc region_clocks {x y} {
    set radius [expr {round($::spare_clock_radius * $::units)}]
    set counts {}
    set nearest ""
    foreach item $::registers {
        set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
        if {$distance <= $radius} { dict incr counts [lindex $item 2] }
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest [lindex $item 2]
            set nearest_distance $distance
        }
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $counts]
    if {$ranked eq ""} { return [list $nearest $nearest] }
    set first [lindex $ranked 0]
    if {[llength $ranked] > 2 && [lindex $ranked 3] >= $::spare_clock_minimum} { return [list $first [lindex $ranked 2]] }
    return [list $first $first]
}

# modules
# Gates and the tie cell are held untouched so that no repair sizes, moves into use or removes them. The flops
# stay free: a held flop stops the tree builder, and each needs a leaf of its region's tree.
# The cells stand in three rows around the site and are legalized with the rest in detailed placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set row_pitch [expr {round($row_height * $units)}]
set module_rows 3
set module 0
set created 0
set area 0
set report {}
foreach site $sites {
    lassign $site x y
    set prefix spare_$module
    set clocks [region_clocks $x $y]
    set cells {}
    dict for {master count} $spare_gates {
        for {set index 0} {$index < $count} {incr index} { lappend cells $master }
    }
    foreach clock $clocks { lappend cells $spare_flop }
    lappend cells $spare_tie

    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high

    set cursors [lrepeat $module_rows 0]
    set widths 0
    foreach master $cells { incr widths [[$db findMaster $master] getWidth] }
    set row_width [expr {$widths / $module_rows}]
    set row 0
    set serial {}
    set flop 0
    foreach master $cells {
        set kind [regsub {^sky130_fd_sc_hd__} $master {}]
        if {$master eq $spare_tie} {
            set inst $tie
        } else {
            dict incr serial $kind
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_[expr {[dict get $serial $kind] - 1}]]
        }
        set cell_x [expr {$x - $row_width / 2 + [lindex $cursors $row]}]
        set cell_y [expr {$y + ($row - $module_rows / 2) * $row_pitch}]
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus PLACED
        lset cursors $row [expr {[lindex $cursors $row] + [[$inst getMaster] getWidth]}]
        set row [expr {($row + 1) % $module_rows}]
        set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $units / $units}]
        incr created

        if {[$inst getMaster] eq [$db findMaster $spare_flop]} {
            [$inst findITerm CLK] connect [[$block findBTerm [lindex $clocks $flop]] getNet]
            incr flop
            [$inst findITerm D] connect $low
            [$inst findITerm RESET_B] connect $high
            [$inst findITerm SCE] connect $scan_enable
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "DIODE"} { $iterm connect $low }
        }
        $inst setDoNotTouch 1
    }
    lappend report [format "spare cells: module %2d at (%7.1f, %7.1f) um, flops on %s" $module \
        [expr {double($x) / $units}] [expr {double($y) / $units}] [join $clocks " and "]]
    incr module
}
global_connect
puts [join $report \n]

# reach
# Distance from each register to the nearest module's site, along the routing directions
set farthest 0
set distances {}
foreach item $registers {
    lassign $item x y
    set nearest ""
    foreach site $sites {
        set distance [expr {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    lappend distances $nearest
}
set distances [lsort -integer $distances]
set count [llength $distances]
puts [format "spare cells: %d modules, %d cells, %.0f um2" $module $created $area]
puts [format "spare cells: register to nearest module, median %.0f um, 99%% %.0f um, farthest %.0f um" \
    [expr {double([lindex $distances [expr {$count / 2}]]) / $units}] \
    [expr {double([lindex $distances [expr {$count * 99 / 100}]]) / $units}] \
    [expr {double([lindex $distances end]) / $units}]]

write_db $::env(OUTPUT).odb
