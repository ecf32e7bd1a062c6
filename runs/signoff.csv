name,figure,value
dbf_pair,bench_frame_cycles,512
dbf_pair,bench_window_end_ns,515945
dbf_pair,bench_window_start_ns,473275
dbf_pair,cell_area_um2,386821
dbf_pair,core_area_um2,1.01334e+06
dbf_pair,die_area_um2,1.04106e+06
dbf_pair,excepted_endpoints,0
dbf_pair,exceptions,4
dbf_pair,hold_slack_ns,0.028566
dbf_pair,period_ns,8.333
dbf_pair,power_mw,48.923
dbf_pair,setup_slack_ns,0.223131
dbf_pair,synth_cells,20041
dbf_pair,timed_endpoints,18221
dbf_pair,wire_length_um,1.03293e+06
dbf_top,bench_frame_cycles,512
dbf_top,bench_window_end_ns,515945
dbf_top,bench_window_start_ns,473275
dbf_top,cell_area_um2,608102
dbf_top,core_area_um2,5.71144e+06
dbf_top,die_area_um2,6.01522e+06
dbf_top,excepted_endpoints,1440
dbf_top,exceptions,10
dbf_top,hold_slack_ns,0.031076
dbf_top,max_delays_ns,28
dbf_top,period_ns,8.333
dbf_top,power_mw,273.652
dbf_top,setup_slack_ns,0.089051
dbf_top,synth_cells,26231
dbf_top,timed_endpoints,33713
dbf_top,wire_length_um,2.28594e+06
