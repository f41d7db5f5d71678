name,figure,value
bank,bench_chunk_cycles,2849
bank,cell_area_um2,4784.81
bank,core_area_um2,9963.83
bank,die_area_um2,10402.8
bank,excepted_endpoints,0
bank,exceptions,2
bank,hold_slack_ns,0.011234
bank,period_ns,1
bank,power_mw,29.175
bank,setup_slack_ns,-0.057428
bank,synth_cells,30191
bank,timed_endpoints,18436
bank,wire_length_um,228745
