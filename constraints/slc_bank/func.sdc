# slc_bank, functional mode (times in ps, loads in fF)
set here [file dirname [file normalize [info script]]]

# core clock on the bank's clock pin
create_clock -name core_clk -period 900.9 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# functional mode: the clock muxes select the core clock
set_case_analysis 0 [get_ports test_mode]
# no shift in this mode
set_case_analysis 0 [get_ports scan_en]

source $here/environment.sdc
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# spine interface: every pin is registered at the bank edge, so the top gets
# 450 ps of the period for its own register and the spine wires
set spine_inputs [get_ports {rst_n cmd_valid cmd_req* cmd_wdata* cmd_wbe* fill_* policy_* occ_class* bist_start inject_*}]
set spine_outputs [get_ports {out_valid out_kind* out_hdr* out_data* occ_count* bist_done bist_fail* ready busy ecc_*}]
set_input_delay {*}$outside -max 450 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
# out_ready leaves a register of the top's egress skid buffer and crosses
# only the spine, so the top needs 250 ps of it; the bank keeps the rest for
# the out register's clock gate enables, whose gates sit near the root of the
# bank's tree, ahead of the registers from which the budget counts
set_input_delay {*}$outside -max 250 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 450 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
# cmd_credit leaves a register and the top's pick uses it unregistered, so the
# top needs 600 ps of it
set_output_delay {*}$outside -max 600 [get_ports cmd_credit]
set_output_delay {*}$outside -min 0 [get_ports cmd_credit]

# scan ports: timed only in shift, since scan_en holds every flop on its
# functional input here; they keep the spine's budget all the same
set_input_delay {*}$outside -max 450 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
