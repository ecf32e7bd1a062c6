name,figure,value
dbf_pair,bench_frame_cycles,512
dbf_pair,bench_window_end_ns,524738
dbf_pair,bench_window_start_ns,473275
dbf_pair,cell_area_um2,374957
dbf_pair,core_area_um2,1.00954e+06
dbf_pair,die_area_um2,1.03719e+06
dbf_pair,excepted_endpoints,0
dbf_pair,exceptions,4
dbf_pair,hold_slack_ns,0.054815
dbf_pair,period_ns,8.333
dbf_pair,power_mw,4.87558
dbf_pair,setup_slack_ns,0.370264
dbf_pair,synth_cells,20014
dbf_pair,timed_endpoints,18050
dbf_pair,wire_length_um,1.00634e+06
