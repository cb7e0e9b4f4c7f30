# link_clk tree net by net: INPUT=DB [SPEF=FILE | ESTIMATE=global] [RULES=FILE] OUTPUT=TSV [SINK=PIN]

set ::env(LAYOUT_THREADS) 4
source flow/settings.tcl
source flow/views.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
if {[info exists ::env(RULES)]} { set_extraction_rules_file $::env(RULES) }
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} elseif {[info exists ::env(ESTIMATE)]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc output_of {inst} {
    foreach pin {X GCLK Y} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return NULL
}
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc late {iterm property} {
    set value [get_property [get_pins [pin_name $iterm]] $property]
    expr {$value eq "" ? "nan" : $value}
}
proc wire_cap {net} {
    with_output_to_variable text [list report_net -digits 5 [$net getName]]
    if {![regexp {Wire capacitance: ([\d.e-]+)} $text -> cap]} { return nan }
    return $cap
}

# clock nets from the port down, a cell at a time
set file [open $::env(OUTPUT) w]
puts $file [join {net depth driver master loads sinks wire_pf from_net input_arrival driver_arrival driver_slew load_arrival load_slew x y} "\t"]
set queue [list [list [$block findNet link_clk] 0 ""]]
while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net depth driver
    set loads 0
    set sinks 0
    set worst_arrival nan
    set worst_slew nan
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set out [output_of $inst]
        set arrival [late $iterm arrival_max_rise]
        set slew [late $iterm slew_max_rise]
        if {$worst_arrival eq "nan" || $arrival > $worst_arrival} { set worst_arrival $arrival }
        if {$worst_slew eq "nan" || $slew > $worst_slew} { set worst_slew $slew }
        if {$out ne "NULL" && ![[$inst getMaster] isSequential] || [$inst findITerm GCLK] ne "NULL"} {
            set next [$out getNet]
            if {$next ne "NULL"} { lappend queue [list $next [expr {$depth + 1}] $out] }
        } else {
            incr sinks
        }
    }
    if {$driver eq ""} {
        set driver_name link_clk
        set master port
        set from_net -
        set input_arrival 0
        set driver_arrival 0
        set driver_slew nan
        set location {- -}
    } else {
        set input NULL
        foreach name {A CLK} {
            if {[set input [[$driver getInst] findITerm $name]] ne "NULL"} break
        }
        set from_net [[$input getNet] getName]
        set input_arrival [late $input arrival_max_rise]
        set driver_name [pin_name $driver]
        set master [[[$driver getInst] getMaster] getName]
        set driver_arrival [late $driver arrival_max_rise]
        set driver_slew [late $driver slew_max_rise]
        set box [[$driver getInst] getBBox]
        set location [list [expr {double([$box xMin]) / $::units}] [expr {double([$box yMin]) / $::units}]]
    }
    puts $file [join [list [$net getName] $depth $driver_name $master $loads $sinks [wire_cap $net] \
        $from_net $input_arrival $driver_arrival $driver_slew $worst_arrival $worst_slew {*}$location] "\t"]
}
close $file

# the latest sink's clock path
if {[info exists ::env(SINK)]} {
    report_checks -from [get_pins $::env(SINK)] -format full_clock_expanded -fields {slew cap fanout} -digits 4 \
        -path_delay max
}
