# Routing of an ECO on the routed database: the state before the changes, and the nets whose pins changed or
# moved, which lose their wires and are routed again

set route_args [list -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit $route_time_limit]

proc snapshot {} {
    set pins {}
    foreach net [$::block getNets] { dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]] }
    set cells {}
    foreach inst [$::block getInsts] { dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]] }
    list $pins $cells
}

proc reroute_changed {pins_before cells_before} {
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set changed [[$iterm getNet] getName] 1 }
        }
    }
    set rerouted 0
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set pins [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
        if {![dict exists $changed $name] && [dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr rerouted
    }
    return $rerouted
}

# hidden contacts
# The kit's LEF gives some pins an li1 port under the pin's own met1 port and leaves out the contact that
# joins the two in the cell's layout. The router may contact such a port from above, and its contact then
# merges with the cell's into one longer than the kit's rule allows (ct.1_b). Every stage that routes blocks
# the contact layer over those ports of the nets that it routes, and takes the blocks out again before the
# database is written.
proc block_hidden_contacts {nets} {
    set contact [[ord::get_db_tech] findLayer mcon]
    set blocked {}
    foreach net $nets {
        if {[$net isSpecial]} continue
        foreach iterm [$net getITerms] {
            set mpins [[$iterm getMTerm] getMPins]
            set tops {}
            foreach mpin $mpins {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] eq "met1"} { lappend tops $box }
                }
            }
            set transform [[$iterm getInst] getTransform]
            foreach mpin $mpins {
                set boxes [$mpin getGeometry]
                if {[lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]] ne "li1"} continue
                foreach box $boxes {
                    set under 0
                    foreach top $tops {
                        if {[$top xMin] < [$box xMax] && [$box xMin] < [$top xMax] && [$top yMin] < [$box yMax] && [$box yMin] < [$top yMax]} {
                            set under 1
                        }
                    }
                    if {!$under} continue
                    set rect [odb::Rect]
                    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    $transform apply $rect
                    lappend blocked [odb::dbObstruction_create $::block $contact [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
    }
    return $blocked
}

proc unblock_contacts {blocked} {
    foreach obstruction $blocked { odb::dbObstruction_destroy $obstruction }
}

# The routed repair's own router calls can still contact such a port from above. A net that does loses its
# wires and is routed again with the blocks in.
proc mend_hidden_contacts {drc} {
    set blocked [block_hidden_contacts [$::block getNets]]
    set ports {}
    foreach obstruction $blocked {
        set box [$obstruction getBBox]
        lappend ports [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    unblock_contacts $blocked
    set reach [expr {[[[ord::get_db_tech] findLayer mcon] getWidth] / 2}]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set contacted {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia]} continue
            set via [$shape getTechVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "li1"} continue
            lassign [$shape getViaXY] x y
            foreach port $ports {
                lassign $port x_min y_min x_max y_max
                if {$x - $reach < $x_max && $x_min < $x + $reach && $y - $reach < $y_max && $y_min < $y + $reach} {
                    dict set contacted [$net getName] $net
                }
            }
        }
    }
    if {[dict size $contacted] == 0} { return 0 }
    dict for {name net} $contacted { odb::dbWire_destroy [$net getWire] }
    route_eco $drc
    return [dict size $contacted]
}

# The ECO's nets are those without wires.
proc route_eco {{drc ""}} {
    if {$drc eq ""} { set drc $::env(OUTPUT).drc }
    set unrouted {}
    foreach net [$::block getNets] {
        if {[$net getWire] eq "NULL"} { lappend unrouted $net }
    }
    set blocked [block_hidden_contacts $unrouted]
    puts "eco route: contacts blocked over [llength $blocked] li1 ports"
    detailed_route -output_drc $drc {*}$::route_args
    unblock_contacts $blocked
}
