name,figure,value
dpd_chip,bench_cycles,379724
dpd_chip,bench_decode_cycles,23077
dpd_chip,bench_frame_cycles,86020
dpd_chip,bench_lanes,2
dpd_chip,cell_area_um2,796405
dpd_chip,core_area_um2,2.25171e+06
dpd_chip,decode_cycles_x_lanes,46154
dpd_chip,die_area_um2,4.89294e+06
dpd_chip,excepted_endpoints,1172
dpd_chip,exceptions,23
dpd_chip,frames_per_s,1339.22
dpd_chip,hold_slack_ns,0.107138
dpd_chip,max_delays_ns,58.68
dpd_chip,multicycles,10
dpd_chip,period_ns,8.68
dpd_chip,power_mw,18.9268
dpd_chip,setup_slack_ns,0.889505
dpd_chip,synth_cells,32410
dpd_chip,timed_endpoints,66751
dpd_chip,wire_length_um,2.37552e+06
dpd_chip_eco,bench_cycles,379724
dpd_chip_eco,bench_decode_cycles,23077
dpd_chip_eco,bench_frame_cycles,86020
dpd_chip_eco,bench_lanes,2
dpd_chip_eco,cell_area_um2,796405
dpd_chip_eco,core_area_um2,2.25171e+06
dpd_chip_eco,decode_cycles_x_lanes,46154
dpd_chip_eco,die_area_um2,4.89294e+06
dpd_chip_eco,excepted_endpoints,1172
dpd_chip_eco,exceptions,23
dpd_chip_eco,frames_per_s,1339.22
dpd_chip_eco,hold_slack_ns,0.107138
dpd_chip_eco,max_delays_ns,58.68
dpd_chip_eco,multicycles,10
dpd_chip_eco,period_ns,8.68
dpd_chip_eco,power_mw,18.9269
dpd_chip_eco,setup_slack_ns,0.889505
dpd_chip_eco,synth_cells,32423
dpd_chip_eco,timed_endpoints,66751
dpd_chip_eco,wire_length_um,2.37553e+06
