source flow/settings.tcl
source flow/views.tcl
source flow/scan_cells.tcl

read_db $::env(INPUT).odb
set block [ord::get_db_block]

# Each flop is rebuilt on its scan twin under the same name, group and nets. SCE joins scan_en now; SCD stays
# open until the chains are stitched by location.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} { lappend nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} { $group addInst $scan }
    incr swapped
}
global_connect
puts "scan swap: $swapped flops on scan cells"

write_db $::env(OUTPUT).odb
