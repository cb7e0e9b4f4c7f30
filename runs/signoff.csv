name,figure,value
dpb,bench_pixel_rate_mpps,632.21
dpb,cell_area_um2,1.2328e+06
dpb,core_area_um2,5.7436e+06
dpb,die_area_um2,5.99963e+06
dpb,excepted_endpoints,3064
dpb,exceptions,24
dpb,hold_slack_ns,0.047815
dpb,max_delays_ns,156.518
dpb,period_ns,9.259
dpb,power_mw,273.774
dpb,setup_slack_ns,0.189136
dpb,synth_cells,92703
dpb,timed_endpoints,76710
dpb,wire_length_um,7.29796e+06
dpb-eco,bench_pixel_rate_mpps,632.21
dpb-eco,cell_area_um2,1.23355e+06
dpb-eco,core_area_um2,5.7436e+06
dpb-eco,die_area_um2,5.99963e+06
dpb-eco,excepted_endpoints,3068
dpb-eco,exceptions,24
dpb-eco,hold_slack_ns,0.047792
dpb-eco,max_delays_ns,156.518
dpb-eco,period_ns,9.259
dpb-eco,power_mw,273.808
dpb-eco,setup_slack_ns,0.162522
dpb-eco,synth_cells,90191
dpb-eco,timed_endpoints,76722
dpb-eco,wire_length_um,7.31158e+06
