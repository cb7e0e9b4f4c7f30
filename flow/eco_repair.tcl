source flow/settings.tcl
source flow/route_settings.tcl
source flow/corners.tcl
source flow/eco_reroute.tcl

read_db $::env(INPUT).odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]
set group [$block findGroup packer]

# timing on the extracted wires
proc report_loop {when} {
    set state [get_cells $::packer_state_patterns]
    set path [lindex [find_timing_paths -from $state -to $state -sort_by_slack -group_path_count 1] 0]
    set link [lindex [find_timing_paths -path_group link_clk -sort_by_slack -group_path_count 1] 0]
    puts [format "eco repair: %s, packer loop %.3f ns, link_clk %.3f ns, worst %.3f ns" $when \
        [get_property $path slack] [get_property $link slack] [worst_slack -max]]
}
extract_parasitics -ext_model_file [dict get $corner_rules slow] -for_timing
report_loop "routed before repair"
report_checks -path_delay max -group_path_count 5 -format end > $::env(OUTPUT).before.rpt
report_checks -path_delay max -fields {slew capacitance fanout} >> $::env(OUTPUT).before.rpt
report_check_types -max_slew -max_capacitance -violators >> $::env(OUTPUT).before.rpt

# repair of the patched cones
# The new and reused gates are sized as synthesis left them, for wires it did not see. Only the packer's own cells
# and their nets may change here: every other cell and net is held, the base's repair buffers in the packer region
# too, and new buffers in the region join it. A base net near its slew limit outside the packer, such as a branch of the
# hresetn tree, would otherwise take a buffer that costs its recovery path more than the path has.
# A reused base gate keeps its base name but stands in the packer's group, and its nets are the packer's too: held,
# one read 2.41 ns of slew (run 099).
proc packer_cell {inst} { expr {[string match $::packer_pattern [$inst getName]] || [$inst getGroup] eq $::group} }
lassign [snapshot] pins_before cells_before
set held {}
foreach inst [$block getInsts] {
    if {[packer_cell $inst] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set packer 0
    foreach iterm [$net getITerms] {
        if {[packer_cell [$iterm getInst]]} { set packer 1; break }
    }
    if {$packer} continue
    $net setDoNotTouch 1
    lappend held $net
}
# The routed wires after the repair took up to 0.07 ns of the repaired slack in a trial, so the repair aims 0.2 ns
# above zero.
set repair_margin 0.2
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
# Cells that the repair adds count against the change's 150. Release 1.3's patch reads a ripple chain of minimum
# size base gates that had slack to spare in the base, 3.13 ns late behind the new compare, and buffering it added
# 164 cells (run 118). The repair therefore sizes and swaps first, and buffers only what that leaves.
repair_timing -setup -setup_margin $repair_margin -skip_buffering -skip_gate_cloning
repair_timing -setup -setup_margin $repair_margin
# The setup repair may downsize a gate off the worst path, which left an o21ai_0 at 0.85 ns of slew in sign-off's
# extraction, so slew is repaired once more after it, with the 10% margin of the base's last routed repair.
repair_design -slew_margin 10 -cap_margin 10
foreach object $held { $object setDoNotTouch 0 }

# new buffers outside the region
# The patch can route a base net, such as an address decode term, into the packer, and the repair then buffers that
# net near its driver outside the region. Such a buffer stays where the repair put it, on fill taken out around it,
# because the fence would pull it to the region's edge (430 um away on the 1.45:1 outline, leaving 2.99 ns of slew
# on the driver's wire).
set region [$block findRegion packer]
set fence [lindex [$region getBoundaries] 0]
set outer {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] || [$inst getGroup] ne "NULL"} continue
    lassign [$inst getLocation] x y
    if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
        $group addInst $inst
    } else {
        lappend outer $inst
    }
}
set window [expr {10 * [$block getDbUnitsPerMicron]}]
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} continue
    set box [$inst getBBox]
    foreach buffer $outer {
        lassign [$buffer getLocation] x y
        if {[$box xMax] <= $x - $window || [$box xMin] >= $x + $window || [$box yMax] <= $y - $window || [$box yMin] >= $y + $window} continue
        odb::dbInst_destroy $inst
        incr fillers
        break
    }
}
puts "eco repair: [llength $outer] new buffers outside the packer region, $fillers fill cells taken out beside them"

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} { incr added; continue }
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} { incr resized }
}
puts "eco repair: $added cells added and $resized resized"
puts "eco repair: [reroute_changed $pins_before $cells_before] nets routed again after repair"
global_route -end_incremental
route_eco

# Rerouted nets can break antenna rules again, so the check repeats with a repair and route until they pass.
foreach round {1 2 3} {
    set violations [check_antennas]
    puts "eco repair: antenna check round $round, $violations nets"
    if {$violations == 0} break
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    route_eco
}

write_db $::env(OUTPUT).odb
