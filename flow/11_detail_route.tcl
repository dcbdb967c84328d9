# Stage 11: detailed route

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_checkpoint 10_global_route modes

detailed_route -output_drc $build/11_route_drc.rpt -droute_end_iter 64 -verbose 1

check_antennas -report_file $build/11_antenna.rpt
save_checkpoint 11_detail_route
