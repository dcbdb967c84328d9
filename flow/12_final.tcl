# Stage 12: fill, supplies of the new cells, final database, DEF and netlist

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_checkpoint 11_eco modes

filler_placement $fill_cells
global_connect
check_placement -verbose

# the router's own check of the filled layout
detailed_route -check_only -output_drc $build/12_route_drc.rpt -verbose 0
set report [open $build/12_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "final: $violations routing violations"

save_checkpoint 12_final
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
report_design_area
