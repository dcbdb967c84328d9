# Stage 8: detailed placement, timing at the slow corner and a congestion estimate

source [file join [file dirname [info script]] load.tcl]

load_checkpoint 7_scan_stitch modes

set block [ord::get_db_block]

estimate_parasitics -placement
repair_design -case_ports -max_wire_length $max_wire_length
legalize_outside_channels

# Setup repair on legal places, in every mode, so that wires moved by
# legalization are seen; the few ends that no sizing reaches (ports read by
# deep logic) must not stop the repair of the rest.
estimate_parasitics -placement
set_opt_config -close_reachable 1
repair_timing -setup
legalize_outside_channels
improve_placement
legalize_outside_channels
check_placement -verbose

save_checkpoint 8_detail_place
write_def $build/8_detail_place.def
write_verilog $build/8_detail_place.v

# path groups by where paths start and end
set groups [list input output]
group_path -name input -from [all_inputs]
group_path -name output -to [all_outputs]
set macro_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_names [$inst getName]
    }
}
if {[llength $macro_names] > 0} {
    group_path -name macro_in -to [get_cells $macro_names]
    group_path -name macro_out -from [get_cells $macro_names]
    lappend groups macro_in macro_out
}
foreach clock [all_clocks] {
    lappend groups [get_name $clock]
}

estimate_parasitics -placement
set report [open $build/8_timing.rpt w]
puts $report "slow corner, placement parasitics, derates of the constraints"
close $report
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $build/8_timing.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 >> $build/8_timing.rpt

set summary [open $build/8_timing_summary.rpt w]
puts $summary "every mode and corner, placement parasitics, ideal clocks"
report_scenes $summary
report_scenes
puts $summary "functional setup at the slow corner, by path group"
foreach group $groups {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $group -path_delay max -group_path_count 100000 -unique_paths_to_endpoint] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst ne ""} {
        set line [format "timing: %-12s worst %8.1f ps  tns %10.1f ps  failing %d" $group $worst $total $failing]
        puts $line
        puts $summary $line
    }
}
close $summary
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

# congestion estimate from a global route
global_route -allow_congestion -congestion_report_file $build/8_congestion.rpt -verbose
