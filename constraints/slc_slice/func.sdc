# slc_slice, functional mode (times in ps, loads in fF)
set here [file dirname [file normalize [info script]]]

# core clock, and the register clock made outside from it at 1:2 with rising
# edges aligned, so the two are timed as synchronous
create_clock -name core_clk -period 900.9 [get_ports core_clk]
create_clock -name axi_clk -period 1801.8 [get_ports axi_clk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axi_clk}]

# test clock, which keeps the test clock generator running in every mode
create_clock -name test_clk -period 1333.3 [get_ports test_clk]
set_clock_uncertainty -setup 27 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# functional mode: the clock muxes select the core clock
set_case_analysis 0 [get_ports test_mode]
# no shift in this mode
set_case_analysis 0 [get_ports scan_en]

source $here/environment.sdc
source /opt/signoff/sdc.tcl

# north edge, mesh stop: the router's hop takes 65% of the period
set core_outside [at_mean_arrival core_clk]
set mesh_inputs [get_ports {mesh_req_valid mesh_req[*] mesh_req_wdata[*] mesh_req_wbe[*] mesh_rsp_credit}]
set mesh_outputs [get_ports {mesh_req_credit mesh_rsp_valid mesh_rsp_hdr[*] mesh_rsp_data[*]}]
set_input_delay {*}$core_outside -max 585 $mesh_inputs
set_input_delay {*}$core_outside -min 0 $mesh_inputs
set_output_delay {*}$core_outside -max 585 $mesh_outputs
set_output_delay {*}$core_outside -min 0 $mesh_outputs

# south edge, memory-side agent
set mem_inputs [get_ports {mem_cmd_ready mem_wb_ready mem_fill_valid mem_fill_data[*] mem_fill_poison}]
set mem_outputs [get_ports {mem_cmd_valid mem_cmd[*] mem_wb_valid mem_wb_data[*] mem_fill_ready}]
set_input_delay {*}$core_outside -max 405 $mem_inputs
set_input_delay {*}$core_outside -min 0 $mem_inputs
set_output_delay {*}$core_outside -max 405 $mem_outputs
set_output_delay {*}$core_outside -min 0 $mem_outputs

# west edge, AXI4-Lite
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi_outside -max 900 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 900 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# resets are asynchronous and enter two-flop synchronizers, so they are
# bounded to one period of their domain and have no hold check
# an input delay of half a period gives each bound its start at the pin
set_input_delay -clock core_clk -max 450 [get_ports core_rst_n]
set_input_delay -clock core_clk -min 0 [get_ports core_rst_n]
set_input_delay -clock axi_clk -max 900 [get_ports axi_rst_n]
set_input_delay -clock axi_clk -min 0 [get_ports axi_rst_n]
set_max_delay 900.9 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 1801.8 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

# Scan ports: no register takes a scan input in this mode. The generator
# holds the sampled scan enable low while test_mode is low (proved by
# formal/scan_enable.ys), and capture holds scan_en low at the pin. The banks'
# views keep their scan arcs, so the ports keep a budget and their hold
# checks, and their paths have no setup check.
set_input_delay {*}$core_outside -max 450 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 450 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
