# slc_slice layout settings

# the bank's outline comes from its own settings
set bank_settings [interp create]
$bank_settings eval [list source [file join [file dirname [info script]] slc_bank.tcl]]
set bank_width [$bank_settings eval set die_width]
set bank_height [$bank_settings eval set die_height]
interp delete $bank_settings

# Outline: 12 + 2 x 332 + 2 x 6 + 100 + 2 = 790 um wide (west channel, banks,
# spine gaps, spine, east edge), 2 + 2 x 234 + 12 + 2 = 484 um tall (1.63:1).
# A bank's wires turn north or south in its gap to the spine to reach the row
# of their spine cell. With 6.1 pins a micron and turns of up to 20 um, about
# 120 wires pass any height of the gap. At 40% of the 64.2 vertical tracks a
# micron (M3, M5, M7) they need 4.7 um, so the gap is 6 um.
set west_channel 12.0
set row_channel 12.0
set edge_gap 2.0
set spine_gap 6.0
set spine_width 100.0
set die_width [expr {$west_channel + 2 * $bank_width + 2 * $spine_gap + $spine_width + $edge_gap}]
set die_height [expr {2 * $bank_height + $row_channel + 2 * $edge_gap}]
set core_margin 1.08
set spine_left [expr {$west_channel + $bank_width + $spine_gap}]
set spine_right [expr {$spine_left + $spine_width}]

# floorplan
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_halo 1.0
# Row pieces narrower or lower than this are dropped, which empties the
# channels beside the banks. The 10 um of rows between the bank rows stay,
# since the west pins' 360 um wires to the spine need repeaters there.
set row_min_width 14.0
set row_min_height 8.0
set signal_layers M2-M7
set top_routing_layer M7

# macros
set macro_roles {
    bank         {^u_bank(\d)()()$}
    shadow_stack {^u_control\.u_shadow_stack(\d)()()\.u_cell$}
    shadow_hits  {^u_control\.u_shadow_hits()()()\.u_cell$}
}
set macro_halo 1.0
set pair_gap 2.0
set pair_channel 12.0
# The shadow SRAMs stand on the east side of the spine's middle, off the west
# middle channel, whose 369 wires enter the spine there. The east banks' pins
# that face them (42 um of edge, 256 pins a bank) turn around them in the gap
# and this clearance, 16 um together, which at 40% of the vertical tracks
# holds 410 wires.
set shadow_clearance 10.0

# pins: mesh at the spine's north end with the clocks and resets between its
# inputs and outputs, memory at its south end, registers and test on the west
# edge, centred on the middle channel that takes them to the spine
set pin_groups {
    mesh_in   {mesh_req_valid mesh_req[[]* mesh_req_wdata* mesh_req_wbe* mesh_rsp_credit}
    clocks    {core_clk axi_clk core_rst_n axi_rst_n}
    mesh_out  {mesh_req_credit mesh_rsp_valid mesh_rsp_hdr* mesh_rsp_data*}
    mem_out   {mem_cmd_valid mem_cmd[[]* mem_wb_valid mem_wb_data* mem_fill_ready}
    mem_in    {mem_cmd_ready mem_wb_ready mem_fill_valid mem_fill_data* mem_fill_poison}
    axi       {axi_*}
    test      {test_clk test_mode scan_en}
    scan      {scan_in* scan_out*}
}
set pin_edges [list \
    top [expr {$spine_left + 2.0}] [expr {$spine_right - 2.0}] {mesh_in clocks mesh_out} \
    bottom [expr {$spine_left + 2.0}] [expr {$spine_right - 2.0}] {mem_out mem_in} \
    left [expr {$die_height / 2 - 60.0}] [expr {$die_height / 2 + 60.0}] {axi test scan}]
set pin_spread 0
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set fixed_pins {}

# power grid: rails and M5/M6 straps in the spine, M7 straps over the whole
# die onto the banks' M6 straps, M8/M9 straps under a 50 um bump array whose
# columns alternate between VDD and VSS. Each bump feeds the grid where an
# M8 strap of its net crosses its M9 column, and with one M8 strap a net
# every 50 um that strap took 80% of the drop (runs, record 010), so M8,
# which carries no signals, has five straps a net every 50 um.
set grid_pin_layer M9
set rail_width 0.018
set bump_pitch 50.0
# bump sites at the crossings of a 50 um grid, each on an M9 strap
set bump_origin 25.0
set core_straps [list \
    M5 {width 0.12 spacing 0.072 pitch 2.16 offset 1.5 options {}} \
    M6 {width 0.288 spacing 0.096 pitch 4.32 offset 1.5 options {}} \
    M7 {width 0.544 spacing 4.856 pitch 10.8 offset 2.0 options {}} \
    M8 [list width 1.6 spacing [expr {$bump_pitch / 10 - 1.6}] pitch [expr {$bump_pitch / 5}] offset [expr {$bump_origin - 0.8}] options {}] \
    M9 [list width 1.6 spacing [expr {$bump_pitch - 1.6}] pitch [expr {2 * $bump_pitch}] offset [expr {$bump_origin - 0.8}] options {}]]
# resistance per um of the extraction rules
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}
# cut pitches on M6-M7 and M8-M9 keep the via arrays within the deck's spacing
set core_connects {M1 M2 {} M2 M5 {} M5 M6 {} M6 M7 0.078 M7 M8 {} M8 M9 0.114}
set macro_grids {
    bank_grid {slc_bank} {M6 M7 0.078}
    sram_grid {fakeram.* fakeregfile.*} {M4 M5 {}}
}

# placement
set max_wire_length 180
set place_density 0.60
set channel_max_density 0
# registers at the mesh and memory pins stay within 40 um of them
set port_register_regions [list \
    north {mesh_*} [list $spine_left [expr {$die_height - 40.0}] $spine_right $die_height] \
    south {mem_*} [list $spine_left 0 $spine_right 40.0]]
# Plain channels: along the west edge, between the bank rows on each side, and
# the gaps between the banks and the spine. Without a keep-out the gaps filled
# with spine cells at the spine's density, and the banks' wires had to turn
# among their pins. The rows run on through the gaps, so each gap's channel
# stops 0.5 um short of the bank's halo to leave the rows' end caps outside.
set end_cap_room [expr {$row_halo + 0.5}]
set row_channel_bottom [expr {$edge_gap + $bank_height}]
set row_channel_top [expr {$row_channel_bottom + $row_channel}]
set plain_channels [list \
    [list 0 0 $west_channel $row_channel_bottom] \
    [list 0 $row_channel_top $west_channel $die_height] \
    [list [expr {$west_channel + $bank_width + $end_cap_room}] 0 $spine_left $die_height] \
    [list $spine_right 0 [expr {$spine_right + $spine_gap - $end_cap_room}] $die_height]]
# The channels between the bank rows have rows of their own, since the west
# pins' wires cross the west one to the spine and need repeaters there. The
# placer keeps out of them. Afterwards their keep-outs are soft, so that
# repeaters, taps and end caps may stand there, and each legalization moves
# any other cell back to the spine.
set repeater_channels [list \
    [list 0 $row_channel_bottom [expr {$west_channel + $bank_width}] $row_channel_top] \
    [list [expr {$spine_right + $spine_gap}] $row_channel_bottom $die_width $row_channel_top]]

# scan: the core and AXI trees are one group; the test clock generator
# stays out of the chains
set scan_enable_pin {u_bank0 scan_en}
set clock_roots {core u_clock_mux_core.u_cell axi u_clock_mux_axi.u_cell}
set chain_roots {core axi}
set sync_first_stage {*.first$*}
set scan_chains 26
set max_chain_length 1000
set scan_port_edge left
# ports under case analysis that still get a buffer of their own
set case_ports {scan_en test_mode}
set port_buffer BUFx8_ASAP7_75t_R

# scan enable tree: pins per leaf buffer, buffers per branch, and their cells
set scan_enable_tree {24 8 BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
# After the clock tree, each bank's enable pin and the registers' tree hang
# on the root in branches of their own, each delayed for hold (runs, record
# 008). The buffer named here drives the gates' enables from the root.
set scan_enable_root_buffer scan_enable_early_0
set scan_enable_block_pin scan_en
set scan_enable_branch_cell BUFx8_ASAP7_75t_R

# clock tree: skew bound in ps; SRAM clock pins join the register tree
set clock_tree_options {-max_skew 40 -max_sink_slew 70 -no_insertion_delay}
# test_clk crosses 350 um from its west pin to the generator in the spine,
# and the tree builder left that wire whole (621 ps slew at its buffer)
set clock_wire_limit 100
set sram_masters {^fake(ram|regfile)}
# clocks whose tree is brought to the mean arrival of a reference clock's,
# with the root cell of the tree, and the cell and its delay in ps
# The tree is built to the banks' clock pins as to registers; the core tree's
# root is then padded to the mean arrival at the banks' registers, the clock
# pins' arrival plus the bank's own mean latency (from the bank's views).
# Balanced to the banks' largest insertion delay instead, the top's registers
# ended about 300 ps after the banks' registers (runs, record 008).
set block_balance {core_clk u_clock_mux_core.u_cell {u_bank0/clk u_bank1/clk u_bank2/clk u_bank3/clk}}
set balanced_clocks {axi_clk core_clk u_clock_mux_axi.u_cell}
set balance_cell BUFx4_ASAP7_75t_R
set balance_step 20
# clock gates whose clock pins move up the core tree until their registers
# meet the tree's mean arrival, with the clock
set hoisted_gates {u_control.*.u_gate_*.u_cell core_clk}
# registers clocked from the net of a clock gate's clock pin after the tree
set early_clock_registers {u_test_clock.* u_test_clock.u_gate_top.u_cell}
# no gate takes its enable straight from a port
set delayed_gates {}
set gate_delay_cell BUFx2_ASAP7_75t_R
# Chains are ordered by clock leaf and its parent after the tree. Deeper
# ordering cut shift hold further, but its longer scan wires lengthened
# functional paths.
set chain_tree_levels 1
set sram_clock_pins {clk rclk wclk}
# block input pins that get delay cells of their own for hold after the tree:
# the banks' scan inputs, with the cell, its delay in ps at the slow corner,
# the cells added a pin in each round, the rounds and the hold to reach (ps)
set hold_padded_pins {scan_in*}
set hold_pad_cell BUFx2_ASAP7_75t_R
set hold_pad_delay 16
set hold_pad_margin 30
set hold_pad_step 4
set hold_pad_rounds 6
# Margins of the repairs at global route, in ps. On the top of run 024 the
# routed wires' extraction read func setup -164.0 ps where the tree stage's
# estimate read -58.0 ps, and shift hold -9.0 ps at the fast corner.
set hold_margin 10
set setup_margin 40
# The global route stage's hold repair pads only the ends that miss its
# margin. Padding the ends that met it too took 11,330 buffers for 667 ends
# on the top of run 035, most of them on paths that kept 100 ps or more of
# hold at every scene (runs, record 017).
set hold_missed_only 1
# clock pins' slew at the slow corner on global route parasitics, in ps: the
# typical corner's limit is 60 ps, about 0.7 of the slow corner's slew
set clock_slew_target 70

# Routing: clock nets on M4 and up. The spine's north-south buses fill M3
# and M5, and holding back 20% there left 27,000 tracks of overflow, so the
# top keeps the full capacity.
set clock_layers M4-M7
set routing_adjustment 0.0
# Slews are repaired again on routed wires, after the timing repairs, 15%
# below the limit: at 0%, 11 pins stayed over it after extraction, worst
# 345.0 ps against 320 ps (runs, record 011).
set routed_slew_repair 1
set routed_slew_margin 15

# every row gap gets plain fill; decap cells would have to be placed ahead of routing
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# register that samples the scan enable, for the reports
set scan_enable_source {u_test_clock.sampled_enable*}
