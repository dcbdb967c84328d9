# Stage 1: die, core, rows, tracks and tap cells

source [file join [file dirname [info script]] load.tcl]

load_libraries
read_verilog $build/1_synth.v
link_design $design
load_timing

# netlist counts: logic without buffers and inverters, all cells, flops, area
set counts {logic 0 buffers 0 flops 0 gates 0 macros 0 all 0}
set areas {cells 0.0 macros 0.0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict incr counts all
    if {[$master isBlock]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
        continue
    }
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    set name [$master getName]
    if {[string match ICG* $name]} {
        dict incr counts gates
    } elseif {[$master isSequential]} {
        dict incr counts flops
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
        dict incr counts buffers
    } else {
        dict incr counts logic
    }
}
set report [open $build/1_cell_counts.rpt w]
foreach channel [list stdout $report] {
    puts $channel [format "cells: %d in all, %d logic without buffers, %d buffers and inverters, %d flops, %d clock gates, %d macros" \
        [dict get $counts all] [dict get $counts logic] [dict get $counts buffers] [dict get $counts flops] \
        [dict get $counts gates] [dict get $counts macros]]
    puts $channel [format "area: %.0f um2 of cells, %.0f um2 of macros" [dict get $areas cells] [dict get $areas macros]]
}
close $report

set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $::env(TRACKS_TCL)
set_routing_layers -signal $signal_layers

# Taps for the open core. Macro placement cuts the rows and places them again.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

report_design_area
save_checkpoint 1_floorplan
