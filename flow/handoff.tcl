source flow/settings.tcl
source flow/route_settings.tcl

# One corner a session: with both loaded, the fast model would take the slow corner's clock-to-output.
set view $::env(VIEW)
set corner [expr {$view eq "lib" ? $::env(CORNER) : "slow"}]
read_liberty [dict get [list slow $slow_lib fast $fast_lib] $corner]
read_liberty $views/$sram_master.lib
read_db $::env(INPUT).odb
set_thread_count $threads

# abstract
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
    exit
}

# Parasitics go in ahead of the constraints, so that the port budgets take their reference register from the
# routed clock arrivals. The chip's top level gives the port drivers itself, so every view leaves them out.
read_spef $::env(INPUT).$corner.spef
set ::clock_tree_built 1
set ::block_view 1

# timing model of the functional mode at one corner
if {$view eq "lib"} {
    read_sdc $func_sdc
    write_timing_model -library_name ${top}_$::env(REVISION)_$corner $::env(OUTPUT)
}

# constraints of one mode, written out whole
if {$view eq "sdc"} {
    read_sdc [dict get $mode_sdc $::env(MODE)]
    write_sdc -digits 4 $::env(OUTPUT)
}
