name,figure,value
dpb,bench_pixel_rate_mpps,632.21
dpb,cell_area_um2,1.24172e+06
dpb,core_area_um2,5.81033e+06
dpb,die_area_um2,6.1064e+06
dpb,excepted_endpoints,3064
dpb,exceptions,24
dpb,hold_slack_ns,0.103578
dpb,max_delays_ns,156.518
dpb,period_ns,9.259
dpb,power_mw,273.146
dpb,setup_slack_ns,0.173003
dpb,synth_cells,92703
dpb,timed_endpoints,76704
dpb,wire_length_um,7.35606e+06
