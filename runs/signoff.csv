name,figure,value
ctf,bench_bin_cycles,14.3
ctf,cell_area_um2,2.73219e+06
ctf,core_area_um2,9.07356e+06
ctf,die_area_um2,9.20407e+06
ctf,excepted_endpoints,7014
ctf,exceptions,24
ctf,hold_slack_ns,0.094283
ctf,max_delays_ns,49.98
ctf,period_ns,9.98
ctf,power_mw,441.464
ctf,setup_slack_ns,0.335741
ctf,synth_cells,136353
ctf,timed_endpoints,244641
ctf,wire_length_um,1.21684e+07
