# Bank views for the top: the abstract, and a timing model of one corner

source [file join [file dirname [info script]] load.tcl]

set corner $::env(CORNER)
set corner_libs [dict get {slow SLOW_CELL_LIBS typical TYPICAL_CELL_LIBS fast FAST_CELL_LIBS} $corner]
set ::env(SLOW_CELL_LIBS) $::env($corner_libs)

set ::clock_tree_built 1
load_checkpoint 12_final

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
}

# routed wires, extracted
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_clock_latency -digits 1
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib

# the mean clock arrival at the bank's registers at this corner, in ps, to
# which the top brings its own registers
set mean [open $build/${design}_$corner.mean w]
puts $mean [format %.1f [mean_clock_arrival core_clk]]
close $mean
