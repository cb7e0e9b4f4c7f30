source flow/settings.tcl
source flow/route_settings.tcl
source flow/views.tcl

read_db $::env(INPUT).odb
set block [ord::get_db_block]
set failures {}
proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "route check: pass  $message"
    } else {
        puts "route check: FAIL  $message"
        lappend ::failures $message
    }
}

# unrouted nets
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
check {[llength $unrouted] == 0} "[llength $unrouted] unrouted signal nets [lrange $unrouted 0 2]"

# router DRC, from the router's own report
set markers 0
if {[file exists $::env(DRC_REPORT)]} {
    set report [open $::env(DRC_REPORT)]
    set markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
    check {$markers == 0} "$markers router DRC violations in $::env(DRC_REPORT)"
} else {
    check 0 "no router DRC report $::env(DRC_REPORT)"
}

# macros: fixed, inside the core, on the manufacturing grid, apart from each other
set core [$block getCoreArea]
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set boxes {}
set bad {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { lappend bad "[$inst getName] not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "[$inst getName] outside the core"
    }
    if {$x % $grid || $y % $grid} { lappend bad "[$inst getName] off the grid" }
    foreach other $boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend bad "[$inst getName] overlaps a macro"
        }
    }
    lappend boxes $box
}
check {[llength $bad] == 0 && [llength $boxes] == 12} "[llength $boxes] macros, [llength $bad] illegal [lrange $bad 0 2]"
check {[catch {check_placement} message] == 0} "placement legal"

# supplies: every supply pin on its net, and each grid joined up
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
check {[llength $loose] == 0} "[llength $loose] supply pins unconnected [lrange $loose 0 2]"
foreach net {VDD VSS} {
    check {[catch {check_power_grid -net $net} message] == 0} "$net grid connected"
}

# timing after routing: every endpoint constrained, and no negative slack that signoff/pending does not list
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(\S+)} $line -> key] && ![string match #* $key]} { lappend pending $key }
    }
    close $file
}
proc pending_item {item} {
    foreach key $::pending {
        if {[string match $key dpb:slack:$item] || [string match $key dpb:slack]} { return 1 }
    }
    return 0
}
foreach mode [dict keys $mode_sdc] {
    set path [file dirname $::env(INPUT)]/reports/routed_timing_$mode.rpt.figures
    if {![file exists $path]} {
        check 0 "no routed timing figures for $mode"
        continue
    }
    set file [open $path]
    set figures [dict create {*}[read $file]]
    close $file
    check {[dict get $figures unconstrained_$mode] == 0} "[dict get $figures unconstrained_$mode] unconstrained endpoints in $mode"
    dict for {name value} $figures {
        if {![regexp {^(setup|hold)_(\w+?)_(\w+_clk|hclk|all)_ns$} $name -> kind figure_mode clock]} continue
        set corner [expr {$kind eq "setup" ? $slow_corner_name : $fast_corner_name}]
        set allowed [pending_item $kind/$figure_mode/$corner]
        set group [expr {$clock eq "all" ? "all path groups" : $clock}]
        check {$value >= 0 || $allowed} [format "%s slack %.3f ns on %s in %s%s" $kind $value $group $figure_mode \
            [expr {$value < 0 && $allowed ? ", listed in signoff/pending" : ""}]]
    }
}

if {[llength $failures] > 0} {
    puts "route checks: FAIL, [llength $failures] of them"
    exit 1
}
puts "route checks: PASS"
