name,figure,value
dpb,cell_area_um2,1.19836e+06
dpb,core_area_um2,5.75154e+06
dpb,die_area_um2,6.06242e+06
dpb,excepted_endpoints,3072
dpb,exceptions,24
dpb,hold_slack_ns,0.087645
dpb,max_delays_ns,156.518
dpb,period_ns,9.259
dpb,power_mw,271.772
dpb,setup_slack_ns,-0.546656
dpb,synth_cells,90245
dpb,timed_endpoints,76668
dpb,wire_length_um,7.16708e+06
