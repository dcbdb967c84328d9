# slc_bank, capture mode (times in ps, loads in fF)
set here [file dirname [file normalize [info script]]]

# test clock through the open group gate
create_clock -name test_clk -period 1333.3 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# test mode: the bank is clocked by its group clock
set_case_analysis 1 [get_ports test_mode]
# capture: every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

source $here/environment.sdc
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival test_clk]

# spine interface at the test clock, same share of the period as in func
set spine_inputs [get_ports {rst_n cmd_valid cmd_req* cmd_wdata* cmd_wbe* fill_* policy_* occ_class* bist_start inject_*}]
set spine_outputs [get_ports {out_valid out_kind* out_hdr* out_data* occ_count* bist_done bist_fail* ready busy ecc_*}]
set_input_delay {*}$outside -max 666 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
# out_ready leaves a register of the top's egress skid buffer and crosses
# only the spine, so the top needs 370 ps of it (the share of func); the bank keeps the rest for
# the out register's clock gate enables, whose gates sit near the root of the
# bank's tree, ahead of the registers from which the budget counts
set_input_delay {*}$outside -max 370 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 666 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
# cmd_credit leaves a register and the top's pick uses it unregistered, so the
# top needs 888 ps of it (the share of func)
set_output_delay {*}$outside -max 888 [get_ports cmd_credit]
set_output_delay {*}$outside -min 0 [get_ports cmd_credit]

# scan ports: timed only in shift, since scan_en holds every flop on its
# functional input here; they keep the spine's budget all the same
set_input_delay {*}$outside -max 666 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 666 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
