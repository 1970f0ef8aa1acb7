name,figure,value
ctf,bench_bin_cycles,14.3
ctf,cell_area_um2,2.68388e+06
ctf,core_area_um2,9.07356e+06
ctf,die_area_um2,9.20407e+06
ctf,excepted_endpoints,7050
ctf,exceptions,24
ctf,hold_slack_ns,0.102953
ctf,max_delays_ns,49.98
ctf,period_ns,9.98
ctf,power_mw,438.116
ctf,setup_slack_ns,0.259353
ctf,synth_cells,135780
ctf,timed_endpoints,244665
ctf,wire_length_um,1.24518e+07
