name,figure,value
slc_bank,bench_bank_lines_per_kcycle,992
slc_bank,bench_bank_random_lines_per_kcycle,884
slc_bank,bench_bist_cycles,2735
slc_bank,bench_hit_latency_cycles,12
slc_bank,bench_read_lines_per_kcycle,990
slc_bank,bench_subbank_lines_per_kcycle,499
slc_bank,bench_window_end_ns,4148
slc_bank,bench_window_start_ns,2346
slc_bank,cell_area_um2,18802.9
slc_bank,core_area_um2,76408.9
slc_bank,die_area_um2,77688
slc_bank,excepted_endpoints,0
slc_bank,exceptions,6
slc_bank,hold_slack_ns,0.006119
slc_bank,period_ns,0.9009
slc_bank,power_mw,129.832
slc_bank,setup_slack_ns,0.021974
slc_bank,synth_cells,89507
slc_bank,timed_endpoints,162975
slc_bank,wire_length_um,1.55095e+06
