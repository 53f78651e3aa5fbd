name,figure,value
onitsha_tcon,bench_bist_cycles,46087
onitsha_tcon,bench_frame_cycles,15250
onitsha_tcon,bench_power_from_ns,479060
onitsha_tcon,bench_power_to_ns,837187
onitsha_tcon,cell_area_um2,744134
onitsha_tcon,core_area_um2,9.85043e+06
onitsha_tcon,die_area_um2,1.48996e+07
onitsha_tcon,excepted_endpoints,5032
onitsha_tcon,exceptions,30
onitsha_tcon,hold_slack_ns,0.079124
onitsha_tcon,max_delays_ns,86.765
onitsha_tcon,period_ns,11.765
onitsha_tcon,power_mw,51.4692
onitsha_tcon,setup_slack_ns,0.93228
onitsha_tcon,synth_cells,26359
onitsha_tcon,timed_endpoints,52160
onitsha_tcon,wire_length_um,3.91111e+06
