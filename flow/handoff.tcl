source flow/settings.tcl
source flow/route_settings.tcl

# One corner a session: with both loaded, the fast model would take the slow corner's clock-to-output.
set corner $::env(CORNER)
read_liberty [dict get [list slow $slow_lib fast $fast_lib] $corner]
read_liberty $views/$sram_master.lib
read_db $::env(INPUT).odb
set_thread_count $threads

# The chip's top level gives the port drivers itself, so the model is written without them.
set ::clock_tree_built 1
set ::block_view 1
read_sdc $func_sdc
read_spef $::env(INPUT).$corner.spef

write_timing_model -library_name ${top}_$corner $::env(OUTPUT).lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUTPUT).lef
}
