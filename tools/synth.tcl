# Synthesis of dpb_top, run from the repository root
set pdk_lib $::env(PDK_ROOT)/$::env(PDK)/libs.ref/sky130_fd_sc_hd/lib
set platform $::env(FLOW_HOME)/platforms/sky130hd
set out $::env(SYNTH_DIR)

set_thread_count $::env(SYNTH_THREADS)

# libraries: slow corner first, it sets the units
read_liberty $pdk_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef $::env(SRAM_LEF)

# cells kept out of the netlist
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
}

# registers stay as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Modules stay as groups of cells under their instance names, for the placement region and the counts, while
# logic is still optimised across their borders.
set_keep_hierarchy -all -across

set parameters {}
if {$::env(NUM_ENGINES) ne ""} { lappend parameters -parameter NUM_ENGINES=$::env(NUM_ENGINES) }
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The packer's state loop keeps 3.0 ns of slack for the ECO, so synthesis aims it at the period less that
# margin and the uncertainty. Layout times it against the full period.
set packer_state [get_cells {u_packer/phase* u_packer/position* u_packer/slot_left* u_packer/slot_right* u_packer/left_remaining*}]
set_max_delay 5.98 -from $packer_state -to $packer_state

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/dpb_top.v
