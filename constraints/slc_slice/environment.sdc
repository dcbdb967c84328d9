# drivers, loads and on-chip variation shared by every mode of the top

# 5% on-chip variation on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM views are typical only, so they take 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# pins are driven and loaded by the neighbours' buffers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]
