# Power grid

add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# A point of a master, in the placed instance's box; w and h are the master's own size.
proc placed_point {inst x y} {
    set w [[$inst getMaster] getWidth]
    set h [[$inst getMaster] getHeight]
    switch [$inst getOrient] {
        R0 { list $x $y }
        R90 { list [expr {$h - $y}] $x }
        R180 { list [expr {$w - $x}] [expr {$h - $y}] }
        R270 { list $y [expr {$w - $x}] }
        MY { list [expr {$w - $x}] $y }
        MX { list $x [expr {$h - $y}] }
        MXR90 { list $y $x }
        MYR90 { list [expr {$h - $y}] [expr {$w - $x}] }
    }
}

# met4 ring bars of one macro row, lowest first: {net y_min y_max}
proc ring_bars {inst} {
    set origin [$inst getBBox]
    set bars {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "met4"} continue
                lassign [placed_point $inst [$box xMin] [$box yMin]] x1 y1
                lassign [placed_point $inst [$box xMax] [$box yMax]] x2 y2
                if {abs($x2 - $x1) < abs($y2 - $y1)} continue
                set low [expr {[$origin yMin] + min($y1, $y2)}]
                set high [expr {[$origin yMin] + max($y1, $y2)}]
                lappend bars [list [[$iterm getNet] getName] [microns $low] [microns $high]]
            }
        }
    }
    lsort -real -index 1 $bars
}

# core grid: met1 rails, met4 straps over spine and channels, met5 straps across the die
# met4 repeats twice per macro column, so every channel gets a pair in its middle and the spine one more pair
# between channels. Each strap's stack of vias down to the rails takes met2 and met3 tracks from the buses along
# the spine, so there are no more of them than that. Over the macros and their halos the straps are cut.
define_pdn_grid -name core -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
set met4_pitch [expr {round(200.0 * $column_pitch / $met4_straps_per_column) / 200.0}]
set met4_offset [expr {$channel_width / 2.0 - $strap_width - $strap_spacing / 2.0}]
add_pdn_stripe -grid core -layer met4 -width $strap_width -spacing $strap_spacing \
    -pitch $met4_pitch -offset $met4_offset
set spine_straps [expr {int(($spine_top - $spine_bottom) / $met5_pitch)}]
add_pdn_stripe -grid core -layer met5 -width $met5_width -spacing $met5_width -pitch $met5_pitch \
    -offset [expr {$spine_bottom - $core_y + ($spine_top - $spine_bottom - ($spine_straps - 1) * $met5_pitch) / 2.0 - $met5_width}] \
    -number_of_straps $spine_straps -extend_to_boundary

# met5 pairs on the macro rows
# The turned macros have their met4 ring bars along the short edges, parallel to met5, so no regular strap
# would land on them. Each pair of bars gets a met5 pair of its own width laid exactly on it and run across
# the die, which ties the ring to the met4 straps of every channel it crosses.
set row_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    dict set row_macros [[$inst getBBox] yMin] $inst
}
foreach {row_y inst} $row_macros {
    set bars [ring_bars $inst]
    foreach pair [list [lrange $bars 0 1] [lrange $bars end-1 end]] {
        lassign [lindex $pair 0] first_net first_low first_high
        lassign [lindex $pair 1] second_net second_low second_high
        add_pdn_stripe -grid core -layer met5 -width [expr {$first_high - $first_low}] \
            -spacing [expr {$second_low - $first_high}] -pitch [expr {2 * ($second_high - $first_low)}] \
            -offset [expr {($first_low + $first_high) / 2.0 - $core_y}] -number_of_straps 1 \
            -starts_with [expr {$first_net eq "VDD" ? "POWER" : "GROUND"}] -extend_to_boundary
    }
}

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macros join the met5 pairs above their bars
define_pdn_grid -name sram -macro -cells $sram_master -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
