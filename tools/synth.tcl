# Synthesis of one level with gatesyn (run by tools.mk)

set design $::env(DESIGN)
set out $::env(OUT_DIR)

set_thread_count $::env(THREADS)

# libraries, slow corner first, macros and hardened blocks last
read_liberty {*}$::env(SLOW_CELL_LIBS)
read_liberty {*}$::env(MACRO_LIBS)
if {[info exists ::env(BLOCK_LIBS)] && $::env(BLOCK_LIBS) ne ""} {
    read_liberty {*}$::env(BLOCK_LIBS)
}
read_lef $::env(TECH_LEF)
set_dont_use $::env(DONT_USE)

# Registers stay as written, so that the sign-off RTL check can pair them,
# and never hold their complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# the layout buffers no ports, since the constraints give each a driver and load
set_layout_estimate -no_port_buffers

set blackboxes {}
if {[info exists ::env(BLACKBOX)]} {
    set blackboxes $::env(BLACKBOX)
}
set rtl_options [list -top $design]
foreach module $blackboxes {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)
link_design $design

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC)

synthesize -effort high
report_results
write_netlist $out/1_synth.v
report_cell_usage
