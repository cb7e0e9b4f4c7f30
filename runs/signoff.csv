name,figure,value
dpb,bench_pixel_rate_mpps,632.21
dpb,cell_area_um2,1.3261e+06
dpb,core_area_um2,5.7436e+06
dpb,die_area_um2,5.99963e+06
dpb,excepted_endpoints,3164
dpb,exceptions,22
dpb,hold_slack_ns,0.08164
dpb,max_delays_ns,61.759
dpb,period_ns,9.259
dpb,power_mw,282.246
dpb,setup_slack_ns,0.008648
dpb,synth_cells,93650
dpb,timed_endpoints,81677
dpb,wire_length_um,7.72962e+06
dpb-eco,bench_pixel_rate_mpps,632.21
dpb-eco,cell_area_um2,1.32673e+06
dpb-eco,core_area_um2,5.7436e+06
dpb-eco,die_area_um2,5.99963e+06
dpb-eco,excepted_endpoints,3168
dpb-eco,exceptions,22
dpb-eco,hold_slack_ns,0.081746
dpb-eco,max_delays_ns,61.759
dpb-eco,period_ns,9.259
dpb-eco,power_mw,282.29
dpb-eco,setup_slack_ns,0.008693
dpb-eco,synth_cells,96373
dpb-eco,timed_endpoints,81695
dpb-eco,wire_length_um,7.74368e+06
dpb-metal,bench_pixel_rate_mpps,632.21
dpb-metal,cell_area_um2,1.3261e+06
dpb-metal,core_area_um2,5.7436e+06
dpb-metal,die_area_um2,5.99963e+06
dpb-metal,excepted_endpoints,3164
dpb-metal,exceptions,22
dpb-metal,hold_slack_ns,0.081665
dpb-metal,max_delays_ns,61.759
dpb-metal,period_ns,9.259
dpb-metal,power_mw,282.254
dpb-metal,setup_slack_ns,0.008643
dpb-metal,synth_cells,95197
dpb-metal,timed_endpoints,81689
dpb-metal,wire_length_um,7.73458e+06
