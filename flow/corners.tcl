# Slow and fast corners, from the clock tree on

define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
read_liberty -corner slow $views/$sram_master.lib
read_liberty -corner fast $views/$sram_master.lib

# functional and shift modes
# Shift mode holds scan_en and test_mode, so the reset ports reach the flops straight, and their removal at the
# reset synchronizers is timed in that mode only (-0.56 ns at sign-off in run 050). Repairs after the tree
# therefore see both modes at both corners. The functional mode frees the test controls for buffering.
proc read_modes {} {
    read_sdc -mode func $::func_sdc
    read_sdc -mode shift [dict get $::mode_sdc shift]
    define_scene shift_slow -mode shift -liberty [list $::slow_lib $::views/$::sram_master.lib]
    define_scene shift_fast -mode shift -liberty [list $::fast_lib $::views/$::sram_master.lib]
    set_mode func
    unset_case_analysis [get_ports {scan_en test_mode}]
}

proc report_modes {stage} {
    foreach scene {slow fast shift_slow shift_fast} {
        puts [format "%s: %-10s setup %.3f hold %.3f ns" $stage $scene [worst_slack -max -scene $scene] \
            [worst_slack -min -scene $scene]]
    }
}
