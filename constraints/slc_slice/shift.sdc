# slc_slice, staggered shift mode (times in ps, loads in fF)
set here [file dirname [file normalize [info script]]]

# test clock, and the five group clocks that its gates cut from it: group k
# (banks 0 to 3, then the top) gets one pulse every five test clocks, k test
# clocks after group 0, so no two groups ever share an edge
create_clock -name test_clk -period 1333.3 [get_ports test_clk]
set group 0
foreach name {bank0 bank1 bank2 bank3 top} {
    set first [expr {1 + 2 * $group}]
    # group clock at the output of its gate, edges 1+2k, 2+2k and 11+2k of test_clk
    create_generated_clock -name shift_clk_$name -source [get_ports test_clk] \
        -edges [list $first [expr {$first + 1}] [expr {$first + 10}]] \
        [get_pins u_test_clock.u_gate_$name.u_cell/GCLK]
    incr group
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test mode: the clock muxes select the group clocks; scan_en stays free
set_case_analysis 1 [get_ports test_mode]

source $here/environment.sdc
source /opt/signoff/sdc.tcl

# scan_en has five test clocks from pin to the sampled enable. In shift it is
# sampled only in the ring's last slot and may change only in the period after
# the top group's pulse; while the sampled enable is low the tester stops
# test_clk for five periods around each change. The bench asserts both rules.
# The budget counts from the mean test clock arrival, as the other ports' do.
set test_outside [at_mean_arrival test_clk]
set_input_delay {*}$test_outside -max 3333 [get_ports scan_en]
set_input_delay {*}$test_outside -min 0 [get_ports scan_en]
set_multicycle_path 5 -setup -from [get_ports scan_en]
set_multicycle_path 4 -hold -from [get_ports scan_en]

# scan chains: half the shift period outside, each chain on its group's clock
foreach name {bank0 bank1 bank2 bank3} first {0 25 50 75} {
    set outside [at_mean_arrival shift_clk_$name]
    set last [expr {$first + 24}]
    set chain_in {}
    set chain_out {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend chain_in [get_ports "scan_in\[$bit\]"]
        lappend chain_out [get_ports "scan_out\[$bit\]"]
    }
    set_input_delay {*}$outside -max 3333 $chain_in
    set_input_delay {*}$outside -min 0 $chain_in
    set_output_delay {*}$outside -max 3333 $chain_out
    set_output_delay {*}$outside -min 0 $chain_out
}
set top_outside [at_mean_arrival shift_clk_top]
set chain_in {}
set chain_out {}
for {set bit 100} {$bit <= 125} {incr bit} {
    lappend chain_in [get_ports "scan_in\[$bit\]"]
    lappend chain_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$top_outside -max 3333 $chain_in
set_input_delay {*}$top_outside -min 0 $chain_in
set_output_delay {*}$top_outside -max 3333 $chain_out
set_output_delay {*}$top_outside -min 0 $chain_out

# functional pins meet the top's own registers, which shift on the top's clock
set functional_inputs [get_ports {mesh_req_valid mesh_req[*] mesh_req_wdata[*] mesh_req_wbe[*] mesh_rsp_credit mem_cmd_ready mem_wb_ready mem_fill_valid mem_fill_data[*] mem_fill_poison axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set functional_outputs [get_ports {mesh_req_credit mesh_rsp_valid mesh_rsp_hdr[*] mesh_rsp_data[*] mem_cmd_valid mem_cmd[*] mem_wb_valid mem_wb_data[*] mem_fill_ready axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$top_outside -max 3333 $functional_inputs
set_input_delay {*}$top_outside -min 0 $functional_inputs
set_output_delay {*}$top_outside -max 3333 $functional_outputs
set_output_delay {*}$top_outside -min 0 $functional_outputs

# resets are asynchronous and enter two-flop synchronizers on the top's group clock
# an input delay of half the shift period gives each bound its start at the pin
set_input_delay -clock test_clk -max 3333 [get_ports {core_rst_n axi_rst_n}]
set_input_delay -clock test_clk -min 0 [get_ports {core_rst_n axi_rst_n}]
set_max_delay 6666.7 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
