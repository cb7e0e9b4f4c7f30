source flow/settings.tcl
source flow/route_settings.tcl

# Extraction runs in OpenROAD, from the DEF, with the engine that sign-off uses. The layout tool's own engine read
# 6% more wire capacitance on the routed base of run 045, and the routed setup slack came out 0.11 ns below
# sign-off's on the same layout. The layout tool only starts one OpenROAD session on this script for each corner,
# side by side, and checks that both wrote their parasitics.
if {![info exists ::env(CORNER)]} {
    set commands {}
    foreach {corner rules} $corner_rules {
        file delete -force $::env(INPUT).$corner.spef
        lappend commands "CORNER=$corner $::env(OPENROAD) -no_init -no_splash -threads 1 -exit flow/extract.tcl\
            > $::env(INPUT).$corner.rcx.log 2>&1 & pids=\"\$pids \$!\""
    }
    exec sh -c "pids=''; [join $commands {; }]; status=0; for pid in \$pids; do wait \$pid || status=1; done; exit \$status"
    foreach {corner rules} $corner_rules {
        if {![file exists $::env(INPUT).$corner.spef]} { error "extract: no parasitics for $corner, see $::env(INPUT).$corner.rcx.log" }
        puts "extract: $corner from [file tail $rules]"
    }
    exit
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $views/$sram_master.lef
read_def $::env(INPUT).def

# The technology LEF gives the cut layers no resistance, so each cut takes the kit's own figure in ohms, from its
# extraction rules for Magic.
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
foreach {layer ohms} $cut_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }

define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file [dict get $corner_rules $::env(CORNER)]
write_spef $::env(INPUT).$::env(CORNER).spef
