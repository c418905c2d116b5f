name,figure,value
karnali,bench_chardata_bytes_per_cycle,32
karnali,bench_cycles,5035
karnali,bench_known_name_rate,1.072
karnali,bench_tag_latency_max_cycles,13
karnali,cell_area_um2,16463.9
karnali,core_area_um2,70745.4
karnali,die_area_um2,74407
karnali,excepted_endpoints,644
karnali,exceptions,14
karnali,hold_slack_ns,0.00071
karnali,max_delays_ns,11.25
karnali,period_ns,1.25
karnali,power_mw,100.207
karnali,setup_slack_ns,0.001339
karnali,synth_cells,108125
karnali,timed_endpoints,62996
karnali,wire_length_um,1.48192e+06
