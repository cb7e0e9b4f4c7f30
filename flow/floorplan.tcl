source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $views/$sram_master.lef
source flow/views.tcl
source flow/scan_cells.tcl

read_verilog $::env(NETLIST)
link_design $top
read_sdc $func_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::units} }

# cell area after the scan swap
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set scan_area [expr {$scan_area + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
    }
}
set placed_area [expr {($cell_area + $scan_area) * (1.0 + $growth)}]

# outline
# Rotated macros stand 416.5 um wide and 683.1 um tall, in six columns between seven channels. The core
# height H follows from the aspect ratio a and the placeable area P that the cells need at the target
# utilization: a * H * (H - 2 * strip) = P + blocked, where blocked is the macros with their halos. The
# channels take up the width that the macros leave, and never fall below the minimum channel.
set sram [$db findMaster $sram_master]
set macro_width [microns [$sram getHeight]]
set macro_height [microns [$sram getWidth]]
set macro_count [llength [lsearch -all -inline -exact [lmap inst [$block getInsts] {[$inst getMaster] getName}] $sram_master]]
set blocked [expr {$macro_count * ($macro_width + 2 * $macro_halo) * ($macro_height + $macro_halo)}]
set needed [expr {$placed_area / $target_utilization + $blocked}]
set core_height [expr {$routing_strip + sqrt($routing_strip ** 2 + $needed / $aspect_ratio)}]
set channel_width [expr {($aspect_ratio * $core_height - $banks_per_row * $macro_width) / ($banks_per_row + 1)}]
if {$channel_width < $minimum_channel} {
    set channel_width $minimum_channel
    set core_width [expr {$banks_per_row * $macro_width + ($banks_per_row + 1) * $channel_width}]
    set core_height [expr {$needed / $core_width + 2 * $routing_strip}]
}
puts [format "floorplan: the sizing gives channels of %.1f um and a core %.2f um tall" $channel_width $core_height]
if {[info exists outline_channel]} { set channel_width $outline_channel }
set channel_width [expr {round($channel_width / $site_width) * $site_width}]
set core_width [expr {$banks_per_row * $macro_width + ($banks_per_row + 1) * $channel_width}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {floor($core_height / $row_height) * $row_height}]
if {[info exists outline_core_rows]} { set core_height [expr {$outline_core_rows * $row_height}] }
set spine [expr {$core_height - 2 * ($routing_strip + $macro_height)}]
set core_x [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {2 * $core_x + $core_width}]
set die_height [expr {2 * $core_y + $core_height}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
make_tracks

puts [format "floorplan: cells %.0f um2, scan swap %.0f um2, planned %.0f um2" $cell_area $scan_area $placed_area]
puts [format "floorplan: core %.2f x %.2f um, channels %.1f um, spine %.1f um, die %.2f x %.2f um" \
    $core_width $core_height $channel_width $spine $die_width $die_height]

source flow/macros.tcl
source flow/pins.tcl

# taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/power_grid.tcl

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
