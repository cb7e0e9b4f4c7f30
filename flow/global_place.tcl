source flow/settings.tcl
source flow/views.tcl

read_db $::env(INPUT).odb
read_sdc $func_sdc
source flow/packer_loop.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads

# channel density
# The channels carry the long-edge pins of two macros up to the spine, so global placement keeps other
# cells thin there. The blockages go again afterwards, as the taps under them would count as misplaced.
set block [ord::get_db_block]
set channels {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    dict lappend rows [[$inst getBBox] yMin] [$inst getBBox]
}
set core [$block getCoreArea]
dict for {bottom boxes} $rows {
    set edges [list [$core xMin]]
    foreach box [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes] {
        lappend edges [$box xMin] [$box xMax]
    }
    lappend edges [$core xMax]
    set top [[lindex $boxes 0] yMax]
    foreach {west east} $edges {
        set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
        set west [expr {$west == [$core xMin] ? $west : $west + $halo}]
        set east [expr {$east == [$core xMax] ? $east : $east - $halo}]
        set channel [odb::dbBlockage_create $block $west $bottom $east $top]
        $channel setMaxDensity $channel_density
        lappend channels $channel
    }
}

global_placement -timing_driven -density $place_density

foreach channel $channels { odb::dbBlockage_destroy $channel }

write_db $::env(OUTPUT).odb
