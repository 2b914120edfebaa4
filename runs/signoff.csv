name,figure,value
diveq,bench_cycles_per_symbol,12
diveq,bench_latency_cycles,22
diveq,bench_virus_end_ns,279755
diveq,bench_virus_start_ns,53654.1
diveq,cell_area_um2,2.22239e+06
diveq,core_area_um2,4.33404e+06
diveq,die_area_um2,4.53328e+06
diveq,excepted_endpoints,24548
diveq,exceptions,17
diveq,hold_slack_ns,0.034666
diveq,latency_margin_cycles,2
diveq,max_delays_ns,7.2727
diveq,period_ns,7.2727
diveq,power_mw,204.94
diveq,setup_slack_ns,0.105236
diveq,synth_cells,97622
diveq,timed_endpoints,112762
diveq,wire_length_um,6.83234e+06
