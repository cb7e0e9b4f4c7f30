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
