# slc_bank, staggered shift mode (times in ps, loads in fF)
set here [file dirname [file normalize [info script]]]

# the bank's gated shift clock, one pulse in five test clocks
create_clock -name shift_clk -period 6666.7 -waveform {0 666.7} [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

# test mode: the bank is clocked by its group clock
set_case_analysis 1 [get_ports test_mode]
# shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source $here/environment.sdc
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival shift_clk]

# scan chains: half the shift period outside the bank
set_input_delay {*}$outside -max 3333 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3333 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional pins come from and go to top flops that shift in another group
set spine_inputs [get_ports {rst_n cmd_valid cmd_req* cmd_wdata* cmd_wbe* fill_* out_ready policy_* occ_class* bist_start inject_*}]
set spine_outputs [get_ports {cmd_credit out_valid out_kind* out_hdr* out_data* occ_count* bist_done bist_fail* ready busy ecc_*}]
set_input_delay {*}$outside -max 3333 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 3333 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
