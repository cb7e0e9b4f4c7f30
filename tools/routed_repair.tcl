# laypnr's repair on extracted wires, sourced by flow/routed_repair.tcl. Each round repairs, routes the changed
# nets again and extracts again, and a round that loses is taken back. With -more_rounds and -all_gains it also
# tries faster layers and rounds of few cells, and keeps any round that gains: on the crowded spine of release 1.3 the
# three plain rounds ended at -0.766 ns and these at -0.596 ns (runs 111 and 113).
repair_routed_timing -rounds 3 -more_rounds -all_gains -setup_margin $eco_setup_margin -hold_margin 0.0 \
    -design_args [list -slew_margin $eco_slew_margin] \
    -extract_args [list -ext_model_file [dict get $corner_rules slow]] -route_args $route_args
report_worst_slack -max
report_worst_slack -min
report_tns
