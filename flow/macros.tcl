# Line-buffer macros

proc side_of {inst pin} {
    set box [$inst getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set shape [[$inst findITerm $pin] getBBox]
    set dx [expr {([$shape xMin] + [$shape xMax]) / 2.0 - $center_x}]
    set dy [expr {([$shape yMin] + [$shape yMax]) / 2.0 - $center_y}]
    if {abs($dx) / [$box getDX] > abs($dy) / [$box getDY]} {
        return [expr {$dx > 0 ? "east" : "west"}]
    }
    return [expr {$dy > 0 ? "north" : "south"}]
}

proc snap {value grid} { expr {round($value / $grid) * $grid} }

proc dbu {value} { expr {round($value * $::units)} }

# The rows snap outward onto the router's grid, into the strips, so that the spine keeps its whole height.
set south_top [expr {$core_y + $routing_strip + $macro_height}]
set south_top [expr {floor(($south_top - $macro_grid_offset) / $macro_grid) * $macro_grid + $macro_grid_offset}]
set north_top [expr {$core_y + $core_height - $routing_strip}]
set north_top [expr {ceil(($north_top - $macro_grid_offset) / $macro_grid) * $macro_grid + $macro_grid_offset}]
set column_pitch [snap [expr {$macro_width + $channel_width}] $site_width]
set row_bottom [list [expr {$south_top - $macro_height}] [expr {$north_top - $macro_height}]]

# placement and orientation
# Port 0's short edge (clk0, csb0, web0, addr0[8:2]) faces the spine. The long edges alternate, so that the
# west end channel and every second channel hold port 0's long edges (din0, wmask0) of their two neighbours and
# the others hold port 1's (dout1).
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram} continue
    if {![regexp {u_line_buffer\D*(\d+)} [$inst getName] -> bank]} {
        error "macros: no bank index in [$inst getName]"
    }
    set row [expr {$bank / $banks_per_row}]
    set column [expr {$bank % $banks_per_row}]
    set spine_side [expr {$row == 0 ? "north" : "south"}]
    set write_side [expr {$column % 2 == 0 ? "west" : "east"}]
    set x [expr {[snap [expr {$core_x + $channel_width}] $site_width] + $column * $column_pitch}]
    set y [lindex $row_bottom $row]
    set chosen ""
    foreach orient {R90 R270 MXR90 MYR90} {
        $inst setOrient $orient
        $inst setLocation [dbu $x] [dbu $y]
        if {[side_of $inst clk0] eq $spine_side && [side_of $inst din0\[0\]] eq $write_side} {
            set chosen $orient
            break
        }
    }
    if {$chosen eq ""} { error "macros: no orientation of [$inst getName] puts clk0 $spine_side and din0 $write_side" }
    $inst setPlacementStatus FIRM
    puts [format "macros: bank %2d at %.2f %.2f %s" $bank $x $y $chosen]

    # halo
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
        [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
}

# routing strips
# The strips between the macro rows and the north and south core edges carry wires only, so their rows go.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMin]] < [lindex $row_bottom 0] || [microns [$box yMax]] > $north_top} {
        odb::dbRow_destroy $row
    }
}

# packer region
# The packer keeps a fenced region in the spine, one column in from the west end, with room left for the ECO.
set packer_area 0.0
set packer_cells {}
foreach inst [$block getInsts] {
    if {![string match $packer_pattern [$inst getName]]} continue
    lappend packer_cells $inst
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master $twin }
    set packer_area [expr {$packer_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set spine_bottom [expr {$south_top + $macro_halo}]
set spine_top [expr {$north_top - $macro_height - $macro_halo}]
set region_height [expr {floor(0.8 * ($spine_top - $spine_bottom) / $row_height) * $row_height}]
set region_area [expr {$packer_area * (1.0 + $growth) / ($packer_density * (1.0 - $packer_spare))}]
set region_width [snap [expr {$region_area / $region_height}] $site_width]
set region_x [snap [expr {$core_x + $channel_width + $macro_width}] $site_width]
set region_y [expr {$core_y + round(($spine_bottom + 0.1 * ($spine_top - $spine_bottom) - $core_y) / $row_height) * $row_height}]
set region [odb::dbRegion_create $block packer]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [dbu $region_x] [dbu $region_y] \
    [dbu [expr {$region_x + $region_width}]] [dbu [expr {$region_y + $region_height}]]
set group [odb::dbGroup_create $region packer]
foreach inst $packer_cells { $group addInst $inst }
puts [format "macros: packer region %.1f x %.1f um at %.1f %.1f for %d cells of %.0f um2" \
    $region_width $region_height $region_x $region_y [llength $packer_cells] $packer_area]
