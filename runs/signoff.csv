name,figure,value
onitsha_tcon,bench_bist_cycles,46087
onitsha_tcon,bench_frame_cycles,15250
onitsha_tcon,bench_power_from_ns,658476
onitsha_tcon,bench_power_to_ns,1.0166e+06
onitsha_tcon,bench_virus_link_bytes,2845
onitsha_tcon,bench_virus_link_cycles,17906
onitsha_tcon,cell_area_um2,829596
onitsha_tcon,core_area_um2,9.98535e+06
onitsha_tcon,die_area_um2,1.50544e+07
onitsha_tcon,excepted_endpoints,5301
onitsha_tcon,exceptions,30
onitsha_tcon,hold_slack_ns,0.057339
onitsha_tcon,max_delays_ns,86.765
onitsha_tcon,period_ns,11.765
onitsha_tcon,power_mw,54.2824
onitsha_tcon,setup_slack_ns,0.58999
onitsha_tcon,synth_cells,31107
onitsha_tcon,timed_endpoints,56230
onitsha_tcon,wire_length_um,4.37524e+06
