# Stage 10: global route, repair on routed wires, antenna repair

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_checkpoint 9_clock_tree modes

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $build/10_congestion.rpt -verbose

estimate_parasitics -global_routing
report_scenes
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
# Setup repair removes buffers without looking at the slew that it leaves.
# The routed wires' extraction gives slews up to about 10% above the global
# route's estimate, so the repair aims below the limit by a margin (percent).
if {[info exists routed_slew_repair] && $routed_slew_repair} {
    set slew_margin [expr {[info exists routed_slew_margin] ? $routed_slew_margin : 0}]
    repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin
}
legalize_outside_channels
check_placement -verbose

# repaired cells move some routes
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/10_congestion_repaired.rpt

# Antennas: the kit's LEF has no antenna rules and no diode cell, so the
# check finds nothing; bridges by the detailed router would cure the rest.
set antenna_faults [check_antennas -report_file $build/10_antenna.rpt]
if {$antenna_faults > 0} {
    repair_antennas -jumper_only
}

estimate_parasitics -global_routing
set summary [open $build/10_timing_summary.rpt w]
puts $summary "every mode and corner, global route parasitics, propagated clocks"
report_scenes $summary
close $summary
report_scenes
report_clock_skew -digits 1 > $build/10_clock.rpt
report_design_area

save_checkpoint 10_global_route
