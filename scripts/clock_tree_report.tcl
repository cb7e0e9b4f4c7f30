# link_clk insertion delay and skew over every sink, SRAM clock pins included, at the slow corner
#
# INPUT=DB [SPEF=FILE | ESTIMATE=global] [INSERTION_LIMIT=4.5] [SKEW_LIMIT=0.6], run from the repository root.
# Parasitics come from the SPEF if given, else from the global routes or from placement estimates.

proc fail {message} {
    puts "clock tree report: FAIL $message"
    exit 1
}

foreach name {INPUT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 4.5}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
if {![file exists $::env(INPUT)]} { fail "no database $::env(INPUT)" }

set ::env(LAYOUT_THREADS) [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 4}]
source flow/settings.tcl
source flow/views.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
    if {![file exists $::env(SPEF)]} { fail "no parasitics $::env(SPEF)" }
    read_spef $::env(SPEF)
} elseif {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "global"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# sinks: every register clock pin and SRAM write clock pin; one that no clock reaches is a cut
set block [ord::get_db_block]
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst findITerm GCLK] ne "NULL"} continue
    if {[$master getName] eq $sram_master} {
        lappend sinks [list [$inst getName]/clk0 1]
    } elseif {[$master isSequential] && [$inst findITerm CLK] ne "NULL"} {
        lappend sinks [list [$inst getName]/CLK 0]
    }
}
set arrivals {}
set missing {}
set sram_count 0
foreach sink $sinks {
    lassign $sink name is_sram
    set pin [get_pins [string map {\\ {}} $name]]
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {[regexp {\(link_clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        lappend arrivals [list [get_full_name $pin] $late [expr {($early + $late) / 2}] $is_sram]
        incr sram_count $is_sram
    } elseif {$is_sram || ![regexp {\(\S+ \^\) r -?[\d.]+} $text]} {
        lappend missing [get_full_name $pin]
    }
}
if {[llength $missing] > 0} { fail "[llength $missing] sinks with no clock arrival, first [lindex $missing 0]" }
if {[llength $arrivals] == 0} { fail "no link_clk sinks" }
if {$sram_count == 0} { fail "no SRAM clock pin among the sinks" }

# The specification's figures are at the late derate: insertion is the latest late arrival, and skew is the
# latest less the earliest, both late. Midway between early and late is how sign-off takes a register's latency,
# and its clock_skew_ns takes registers alone, so both are printed for comparison.
set late [lsort -real -index 1 $arrivals]
set midway [lsort -real -index 2 $arrivals]
set registers [lsearch -all -inline -exact -index 3 $midway 0]
set srams [lsearch -all -inline -exact -index 3 $late 1]
lassign [lindex $late 0] first_pin first
lassign [lindex $late end] last_pin last
set insertion $last
set skew [expr {$last - $first}]
set midway_insertion [lindex $midway end 2]
set midway_skew [expr {$midway_insertion - [lindex $midway 0 2]}]
set register_skew [expr {[lindex $registers end 2] - [lindex $registers 0 2]}]

puts [format "sinks             %d, of them %d SRAM clock pins" [llength $arrivals] $sram_count]
puts [format "earliest late     %.3f ns  %s" $first $first_pin]
puts [format "latest late       %.3f ns  %s" $last $last_pin]
puts [format "SRAM clock pins   %.3f to %.3f ns late" [lindex $srams 0 1] [lindex $srams end 1]]
puts [format "insertion_ns      %.3f  (limit %.3f)" $insertion $insertion_limit]
puts [format "skew_ns           %.3f  (limit %.3f)" $skew $skew_limit]
puts [format "midway            insertion %.3f ns, skew %.3f ns, registers alone %.3f ns" \
    $midway_insertion $midway_skew $register_skew]

# a miss that signoff/pending lists (link_clk_insertion, link_clk_skew) is printed but does not fail
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*(\S+)} $line -> key]} { lappend pending $key }
    }
    close $file
}
set misses {}
set listed 0
foreach {name value limit} [list insertion $insertion $insertion_limit skew $skew $skew_limit] {
    if {$value <= $limit} continue
    set miss "$name [format %.3f $value] ns over $limit"
    if {[lsearch -exact $pending link_clk_$name] >= 0} {
        puts "clock tree report: $miss, listed in signoff/pending as link_clk_$name"
        incr listed
    } else {
        lappend misses $miss
    }
}
if {[llength $misses] > 0} { fail [join $misses ", "] }
puts [format "clock tree report: PASS link_clk insertion %.3f ns, skew %.3f ns at the late derate over %d sinks%s" \
    $insertion $skew [llength $arrivals] [expr {$listed ? ", $listed listed in signoff/pending" : ""}]]
