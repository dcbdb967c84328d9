# slc_bank layout settings, in its R0 view (the spine edge is east)

# Outline, from the first synthesis: cells, scan flops and taps take 15,673
# um2 and the SRAMs 31,973 um2, so the core is 47,646 / 0.62 = 76,850 um2,
# which is 329.84 x 231.84 um inside a 1.08 um margin (1.42:1). The routed
# bank's cells and taps later came to about 19,200 um2 with the three-entry
# out queues, 67% of this core. A core 8 um taller left the foot of a south
# data pair's channel short of tracks (global routing at 141%, run 029), and
# one 8 um wider left the south SRAMs' read paths 40 ps short, which the
# routed ECO could not win back (run 030), so the outline stays.
set die_width 332.0
set die_height 234.0
set core_margin 1.08
set utilization_band {0.57 0.67}

# floorplan
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_halo 1.0
set row_min_width 0
set row_min_height 0
set signal_layers M2-M6
set top_routing_layer M6

# macros, found by instance name; the three captures index the role
set macro_roles {
    data   {^u_subbank(\d)\.u_data_g(\d)_h(\d)\.u_cell$}
    check  {^u_subbank(\d)\.u_check_g(\d)()\.u_cell$}
    tag    {^u_subbank(\d)\.u_tag(\d)()\.u_cell$}
    rrpv   {^u_subbank(\d)\.u_rrpv()()\.u_cell$}
}
# Every fakeram has its pins on its west edge in R0. Data pairs stand MY then
# R0, so both pin edges face one shared channel, and pairs meet back to back.
set pair_channel 12.0
set pair_gap 2.0
set spine_strip 20.0
set tag_channel 12.0
# Stacked check-bit SRAMs stand apart by this much: abutted, the pin at the
# corner of the upper one left no room to its wire beside the lower one.
set stack_gap 0.48
set macro_halo 1.0

# Pins, in data-flow order from north to south, spread evenly over the whole
# spine edge and alternating between M4 and M6. Grouped in the middle of the
# edge they reached 18 a micron, which the top could not fan out. Spread, the
# 1,354 pins stand one every 0.167 um, so each layer has a pin in every 7.0
# M4 or 5.2 M6 tracks.
set pin_groups {
    sideband_in  {policy_* occ_class* bist_start inject_*}
    command      {cmd_valid cmd_req* cmd_wbe* cmd_wdata*}
    fill         {fill_valid fill_id* fill_poison}
    control      {clk rst_n test_mode scan_en scan_in* scan_out*}
    out          {out_ready out_valid out_kind* out_hdr* out_data*}
    sideband_out {cmd_credit occ_count* bist_done bist_fail* ready busy ecc_*}
}
set pin_edges [list right 4.0 [expr {$die_height - 4.0}] \
    {sideband_in command fill control out sideband_out}]
set pin_spread 1
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set fixed_pins {}

# power grid: M1/M2 rails, M5 and M6 straps, supply pins on the M6 straps
set grid_pin_layer M6
set rail_width 0.018
set core_straps {
    M5 {width 0.12 spacing 0.072 pitch 2.16 offset 1.5 options {}}
    M6 {width 0.288 spacing 0.096 pitch 4.32 offset 1.5 options {}}
}
set core_connects {M1 M2 {} M2 M5 {} M5 M6 {}}
# the fakerams' supply pins are M4 bars under the M5 straps
set macro_grids {sram {fakeram.* fakeregfile.*} {M4 M5 {}}}
set upper_layer_resistance {}

# placement
set place_density 0.62
# one 180 um wire slewed to 326 ps at a buffer input, against 320 ps
set max_wire_length 150
# The macro channels stay open: a density cap there kept every cell out and
# crowded the band between the sub-banks.
set channel_max_density 0
set plain_channels {}
# the edge registers meet their budgets without a region
set port_register_regions {}

# scan: every flop of the bank hangs on the clock pin's tree
set scan_enable_net scan_en
set clock_roots {}
set chain_roots {port:clk}
set sync_first_stage {*.first$*}
set scan_chains 25
set max_chain_length 1000
set scan_port_edge right
# ports under case analysis that still get a buffer of their own
set case_ports {scan_en test_mode}
set port_buffer BUFx8_ASAP7_75t_R

# scan enable tree: pins per leaf buffer, buffers per branch, and their cells
set scan_enable_tree {24 8 BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R}

# clock tree: skew bound in ps, and the slew at register clock pins in ps at
# the slow corner (the specification's 60 ps holds at typical, about 1.3 times
# faster); SRAM clock pins join the register tree
set clock_tree_options {-max_skew 30 -max_sink_slew 70}
set sram_masters {^fake(ram|regfile)}
# clocks whose tree is brought to the mean arrival of a reference clock's,
# with the root cell of the tree, and the cell and its delay in ps
set balanced_clocks {}
# no hardened block below this level
set block_balance {}
set balance_cell BUFx4_ASAP7_75t_R
set balance_step 20
# the bank's clock gates stay where the tree builder hung them: its spread
# is within the limit
set hoisted_gates {}
# registers clocked from the net of a clock gate's clock pin after the tree
set early_clock_registers {}
# no gate is clocked late: out_ready's budget leaves its gates the time (a
# delayed gate put the out register's port flops 150 ps after the mean)
set delayed_gates {}
set gate_delay_cell BUFx2_ASAP7_75t_R
# Chains are ordered by clock leaf and its parent after the tree. Deeper
# ordering cut shift hold further, but its longer scan wires lengthened
# functional paths.
set chain_tree_levels 1
set sram_clock_pins {clk rclk wclk}
# Margins of the repairs at global route, in ps. The routed wires' extraction
# read up to 18 ps less setup slack and 6 ps less hold slack than the global
# route's estimate on the bank of run 022.
set hold_margin 10
set setup_margin 40
# clock pins' slew at the slow corner on global route parasitics, in ps: the
# typical corner's limit is 60 ps, about 0.7 of the slow corner's slew
set clock_slew_target 70

# routing: clock nets on M4 and up, capacity held back on every layer
set clock_layers M4-M6
set routing_adjustment 0.2

# Slews are repaired again on routed wires, after the timing repairs, 15%
# below the limit: without that, 5 pins ended over 320 ps after extraction,
# worst 350.4 ps (runs, record 012).
set routed_slew_repair 1
set routed_slew_margin 15
# the scan enable is constant in every mode of the bank, so that repair takes
# in the enable tree's nets too
set routed_slew_scan_enable 1

# every row gap gets plain fill; decap cells would have to be placed ahead of routing
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
