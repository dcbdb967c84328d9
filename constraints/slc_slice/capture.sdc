# slc_slice, capture mode (times in ps, loads in fF)
set here [file dirname [file normalize [info script]]]

# every test clock pulse passes all five open group gates
create_clock -name test_clk -period 1333.3 [get_ports test_clk]
set_clock_uncertainty -setup 27 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# test mode: the clock muxes select the group clocks
set_case_analysis 1 [get_ports test_mode]
# capture: every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

source $here/environment.sdc
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival test_clk]

# functional pins at half the test clock period, as sign-off's budget check
# asks of every functional pin in a test mode (min at most 0, max at least
# half the period)
set functional_inputs [get_ports {mesh_req_valid mesh_req[*] mesh_req_wdata[*] mesh_req_wbe[*] mesh_rsp_credit mem_cmd_ready mem_wb_ready mem_fill_valid mem_fill_data[*] mem_fill_poison axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set functional_outputs [get_ports {mesh_req_credit mesh_rsp_valid mesh_rsp_hdr[*] mesh_rsp_data[*] mem_cmd_valid mem_cmd[*] mem_wb_valid mem_wb_data[*] mem_fill_ready axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$outside -max 666 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 666 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# resets are asynchronous and enter two-flop synchronizers
# an input delay of half a period gives each bound its start at the pin
set_input_delay -clock test_clk -max 666 [get_ports {core_rst_n axi_rst_n}]
set_input_delay -clock test_clk -min 0 [get_ports {core_rst_n axi_rst_n}]
set_max_delay 1333.3 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]

# Scan ports: no register takes a scan input in this mode. The generator
# holds the sampled scan enable low while test_mode is low (proved by
# formal/scan_enable.ys), and capture holds scan_en low at the pin. The banks'
# views keep their scan arcs, so the ports keep a budget and their hold
# checks, and their paths have no setup check.
set_input_delay {*}$outside -max 666 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 666 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
