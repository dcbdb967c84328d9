# Stage 10: global route, repair on routed wires, antenna repair

source [file join [file dirname [info script]] load.tcl]

# Clock pins' slews. The tree builder meets its sink slew on its own wire
# estimate; on the routed layouts of run 015, leaves reached 124 ps (bank)
# and 150 ps (top) at the slow corner, and the typical corner's 60 ps limit
# was broken at 131 and 55 register clock pins. Each clock buffer that drives
# a pin over the target at the slow corner, on global route parasitics, takes
# the next stronger buffer of its threshold voltage. One that is already the
# strongest gets a twin on the same input net, placed among the farther half
# of its sinks, which it then drives. The parents see larger loads, so the
# check goes on up the tree until nothing changes.
proc clock_pin_slew {pin} {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        return 0
    }
    return $slew
}

proc split_clock_leaf {inst} {
    set block [ord::get_db_block]
    set out [$inst findITerm Y]
    set net [$out getNet]
    lassign [$out getAvgXY] found x0 y0
    set sinks {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $out} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list [expr {abs($x - $x0) + abs($y - $y0)}] $iterm $x $y]
    }
    if {[llength $sinks] < 2} {
        return 0
    }
    set far [lrange [lsort -real -index 0 $sinks] [expr {[llength $sinks] / 2}] end]
    set sx 0
    set sy 0
    foreach sink $far {
        incr sx [lindex $sink 2]
        incr sy [lindex $sink 3]
    }
    set name [$inst getName]_twin
    set suffix _twin
    for {set k 1} {[$block findInst $name] ne "NULL"} {incr k} {
        set suffix _twin$k
        set name [$inst getName]$suffix
    }
    set twin [odb::dbInst_create $block [$inst getMaster] $name]
    set twin_net [odb::dbNet_create $block [$net getName]$suffix]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach sink $far {
        set iterm [lindex $sink 1]
        $iterm disconnect
        $iterm connect $twin_net
    }
    $twin setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
    $twin setPlacementStatus PLACED
    return [llength $far]
}

proc repair_clock_slew {target sram_pins {rounds 10}} {
    set ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    set block [ord::get_db_block]
    set resized 0
    set split {}
    set stuck {}
    for {set round 0} {$round < $rounds} {incr round} {
        set sinks [get_pins -hierarchical */CLK]
        foreach name $sram_pins {
            set sinks [concat $sinks [get_pins -quiet -hierarchical */$name]]
        }
        # drivers of clock nets with a pin over the target, and up the tree
        set drivers {}
        foreach pin $sinks {
            if {[clock_pin_slew $pin] <= $target} {
                continue
            }
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
            if {[llength $driver] == 1} {
                dict set drivers [get_full_name $driver] 1
            }
        }
        foreach driver [dict keys $drivers] {
            set inst [get_cells -of_objects [get_pins $driver]]
            foreach in [get_pins -of_objects $inst -filter "direction==input"] {
                if {[clock_pin_slew $in] > $target} {
                    set up [get_pins -quiet -of_objects [get_nets -of_objects $in] -filter "direction==output"]
                    if {[llength $up] == 1} {
                        dict set drivers [get_full_name $up] 1
                    }
                }
            }
        }
        set changed 0
        foreach driver [dict keys $drivers] {
            set inst [get_cells -of_objects [get_pins $driver]]
            set master [get_property $inst ref_name]
            if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> size flavor]} {
                dict set stuck $driver $master
                continue
            }
            set at [lsearch -exact $ladder $size]
            if {$at >= 0 && $at < [llength $ladder] - 1} {
                replace_cell $inst [lindex $ladder [expr {$at + 1}]]_$flavor
                incr resized
                incr changed
                continue
            }
            # A BUFx24 splits up to three times, twins too, so that a leaf
            # spread along a long edge ends in parts of about a quarter its
            # length (run 024's bank: 116.1 ps at a twin, 77.4 ps at the
            # typical corner in sign-off).
            set name [get_full_name $inst]
            if {[dict exists $split $name] && [dict get $split $name] >= 3} {
                dict set stuck $driver $master
                continue
            }
            if {[split_clock_leaf [$block findInst $name]] == 0} {
                dict set stuck $driver $master
                continue
            }
            dict incr split $name
            incr changed
        }
        puts "clock slew: round $round, [dict size $drivers] drivers over $target ps, $changed changed"
        if {$changed == 0} {
            break
        }
    }
    set over 0
    set worst 0
    foreach pin $sinks {
        set slew [clock_pin_slew $pin]
        if {$slew > $target} {
            incr over
        }
        set worst [expr {max($worst, $slew)}]
    }
    puts "clock slew: $resized buffers resized, [dict size $split] split; [llength $sinks] clock pins, $over over $target ps, worst [format %.1f $worst] ps"
    dict for {driver master} $stuck {
        puts "clock slew: $driver ($master) left over the target"
    }
}

set ::clock_tree_built 1
load_checkpoint 9_clock_tree modes

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $build/10_congestion.rpt -verbose

estimate_parasitics -global_routing
reload_modes
report_scenes
if {[info exists clock_slew_target]} {
    repair_clock_slew $clock_slew_target $sram_clock_pins
}
repair_timing -setup -setup_margin [expr {[info exists setup_margin] ? $setup_margin : 0}]
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
# Setup repair removes buffers without looking at the slew that it leaves.
# The routed wires' extraction gives slews up to about 10% above the global
# route's estimate, so the repair aims below the limit by a margin (percent).
# The scan enable tree is kept as built, so repairs skip its nets. Where the
# enable is constant in every mode (routed_slew_scan_enable), this repair,
# which only adds buffers and sizes drivers up, takes them too: in run 016 a
# 324 um branch of the bank's tree gave 344 ps of slew at sign-off, and in
# run 018 a 208 um branch to the clock gates' test enables 323.9 ps. Where the
# enable is timed (the top's shift mode), the sized-up tree lost the hold
# delay placed for it, down to -270.3 ps (run 018), so it stays as built.
if {[info exists routed_slew_repair] && $routed_slew_repair} {
    set slew_margin [expr {[info exists routed_slew_margin] ? $routed_slew_margin : 0}]
    set take_enable [expr {[info exists routed_slew_scan_enable] && $routed_slew_scan_enable}]
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {$take_enable && [regexp {^scan_enable_(l[0-9]+|early)_[0-9]+$} [$inst getName]] && [$inst isDoNotTouch]} {
            set net [[$inst findITerm Y] getNet]
            $inst setDoNotTouch 0
            $net setDoNotTouch 0
            lappend held $inst $net
        }
    }
    repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin
    foreach {inst net} $held {
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
    }
    puts "slew repair: [expr {[llength $held] / 2}] scan enable tree nets taken in"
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
