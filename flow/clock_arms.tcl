# link_clk arms
# The tree stage levels the subtrees on placement estimates. On the routes the subtrees at the east arm's mouths
# go round the crowded middle of the spine and end later: routed, the east arm's sinks came to 3.96 to 4.44 ns and
# the west arm's to 3.69 to 3.99 ns, which put 0.75 ns of skew between the gate copies of one engine (run 114). The
# earlier arms therefore get a delay cell at their input. The global route stage chooses them, and the routed stage
# chooses again on the sign-off engine's wires.

set arm_sides {west middle east}

# the buffers of one arm, which share its input
proc arm_buffers {side} {
    set buffers [list [$::block findInst link_clk_arm_$side]]
    set outer [$::block findInst link_clk_arm_${side}_outer]
    if {$outer ne "NULL"} { lappend buffers $outer }
    return $buffers
}

proc arm_sinks {} {
    set cells [concat $::clock_cells $::pad_cells [list $::trunk_cell $::trunk_inverter]]
    set sinks {}
    foreach side $::arm_sides {
        set queue [arm_buffers $side]
        set pins {}
        while {[llength $queue] > 0} {
            set queue [lassign $queue inst]
            set output [$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]]
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                if {[[$load getMaster] getName] in $cells || [$load findITerm GCLK] ne "NULL"} {
                    lappend queue $load
                } elseif {[[$load getMaster] isSequential] || [[$load getMaster] isBlock]} {
                    # registers and SRAM clock pins; antenna diodes on the clock nets are no sinks
                    lappend pins [get_pins "[string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]"]
                }
            }
        }
        dict set sinks $side $pins
    }
    return $sinks
}

proc arm_window {pins} {
    set times {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
        if {[regexp {\(link_clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} { lappend times $late }
    }
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]
}

# The delay cell at each arm's input now, and its nominal delay
proc arm_pad {side} {
    set pad [$::block findInst link_clk_arm_${side}_pad]
    if {$pad eq "NULL"} { return [list "" 0.0] }
    list $pad [dict get $::pad_delays [[$pad getMaster] getName]]
}

# Chooses the arms' delay cells from their sinks' windows and puts them in; returns the number of arms changed.
# The arm whose sinks end last takes none, and each other arm takes the cell nearest the middle of the range of
# delays that puts its sinks inside that arm's window, among those that do not take its last sink past that
# window's end. The cells come in coarse steps, and the nearest one overshot by 0.06 ns and took the routed
# insertion delay to 4.562 ns, over the limit (run 132).
proc level_arms {stage} {
    set sinks [arm_sinks]
    set windows {}
    foreach side $::arm_sides {
        lassign [arm_window [dict get $sinks $side]] first last count
        set padding [lindex [arm_pad $side] 1]
        dict set windows $side [list [expr {$first - $padding}] [expr {$last - $padding}]]
        puts [format "%s: link_clk %s arm, %d sinks from %.3f to %.3f ns, %.2f ns of it in its delay cell" \
            $stage $side $count $first $last $padding]
    }
    set latest ""
    dict for {side window} $windows {
        if {$latest eq "" || [lindex $window 1] > [lindex [dict get $windows $latest] 1]} { set latest $side }
    }
    lassign [dict get $windows $latest] latest_first latest_last
    set changes 0
    foreach side $::arm_sides {
        lassign [dict get $windows $side] first last
        set shift [expr {$side eq $latest ? 0.0 : (($latest_first - $first) + ($latest_last - $last)) / 2}]
        set ceiling [expr {$latest_last - $last}]
        set wanted ""
        set wanted_delay 0.0
        dict for {cell delay} $::pad_delays {
            if {$delay > $ceiling} continue
            if {abs($delay - $shift) < abs($wanted_delay - $shift)} {
                set wanted $cell
                set wanted_delay $delay
            }
        }
        puts [format "%s: link_clk %s arm wants %.3f ns, %s" $stage $side $shift \
            [expr {$wanted eq "" ? "no delay cell" : $wanted}]]
        lassign [arm_pad $side] pad
        if {$pad eq "" && $wanted eq ""} continue
        if {$pad ne "" && [[$pad getMaster] getName] eq $wanted} continue
        set arms [arm_buffers $side]
        set inputs [lmap arm $arms { $arm findITerm A }]
        foreach arm $arms { $arm setDoNotTouch 0 }
        if {$pad ne ""} {
            set feed [[$pad findITerm A] getNet]
            set padded_net [[lindex $inputs 0] getNet]
            foreach input $inputs { $input disconnect }
            $pad setDoNotTouch 0
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $padded_net
            foreach input $inputs { $input connect $feed }
        }
        if {$wanted ne ""} {
            set pad [odb::dbInst_create $::block [$::db findMaster $wanted] link_clk_arm_${side}_pad]
            $pad setLocation {*}[[lindex $arms 0] getLocation]
            $pad setPlacementStatus PLACED
            set padded_net [odb::dbNet_create $::block link_clk_arm_${side}_pad_net]
            $padded_net setSigType CLOCK
            [$pad findITerm A] connect [[lindex $inputs 0] getNet]
            foreach input $inputs { $input disconnect }
            [$pad findITerm X] connect $padded_net
            foreach input $inputs { $input connect $padded_net }
            $pad setDoNotTouch 1
        }
        foreach arm $arms { $arm setDoNotTouch 1 }
        incr changes
    }
    return $changes
}
