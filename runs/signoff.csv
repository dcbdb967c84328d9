name,figure,value
slc_bank,bench_bist_cycles,2735
slc_bank,bench_hit_latency_cycles,12
slc_bank,bench_read_lines_per_kcycle,991
slc_bank,bench_window_end_ns,4637
slc_bank,bench_window_start_ns,2835
slc_bank,cell_area_um2,17831.6
slc_bank,core_area_um2,76408.9
slc_bank,die_area_um2,77688
slc_bank,excepted_endpoints,0
slc_bank,exceptions,6
slc_bank,hold_slack_ns,0.00133
slc_bank,period_ns,0.9009
slc_bank,power_mw,128.464
slc_bank,setup_slack_ns,0.043001
slc_bank,synth_cells,88592
slc_bank,timed_endpoints,156327
slc_bank,wire_length_um,1.45222e+06
