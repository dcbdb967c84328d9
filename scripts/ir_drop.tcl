# Static IR drop of a level's supply grid under one workload, exit 1 on a miss

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
source $::env(SETTINGS)
set_thread_count $::env(THREADS)
set workload $::env(IR_WORKLOAD)
set out $::env(IR_OUT)
file mkdir $out
file delete $out/${design}_$workload.rpt
set checkpoint $build/12_final.odb
if {[info exists ::env(CHECK_DB)]} {
    set checkpoint $::env(CHECK_DB)
}
if {![file exists $checkpoint]} {
    puts "FAIL ir_drop: no database $checkpoint"
    exit 1
}

# supply and corner
# The fast libraries draw the most current of the three corners, so they give
# the worst drop. The percentages stay against the nominal supply.
set supply 0.7
set corner fast
if {[info exists ::env(IR_CORNER)]} {
    set corner $::env(IR_CORNER)
}

# the level's share of the drop, in percent of the supply, from its limits file
set limits_file signoff/$design.limits.toml
if {[info exists ::env(IR_LIMITS)]} {
    set limits_file $::env(IR_LIMITS)
}
set limit ""
if {[file exists $limits_file]} {
    set channel [open $limits_file]
    foreach line [split [read $channel] \n] {
        regexp {^\s*ir_drop_pct\s*=\s*([0-9.eE+-]+)} $line -> limit
    }
    close $channel
}
if {$limit eq ""} {
    puts "FAIL ir_drop: no ir_drop_pct in $limits_file"
    exit 1
}

# Workloads. Every data net toggles 0.1 times per core clock period in
# functional mode, and 0.5 times per shift clock pulse in shift, where every
# flop takes a new scan bit. The logic after the flops is given the same rate
# rather than one propagated from them: the analysis propagates through a
# clock gate's enable but not its test pin, which would leave the gates shut
# in shift. Quiet nets such as the scan enable and the resets are overstated
# by this, a little. Clocks run at their own rate through their trees with
# every gate open, and the SRAMs draw what their Liberty gives for the clock
# edges they see.
set activities {func 0.1 shift 0.5}
set activity_clocks {
    slc_bank  {func core_clk shift shift_clk}
    slc_slice {func core_clk shift shift_clk_top}
}

# The top feeds a bank's M6 supply pins through its M7 straps, which cross
# them every 10.8 um. A bump is taken as half its pitch across.
set pin_feed_pitch 10.8

if {![dict exists $activities $workload]} {
    puts "FAIL ir_drop: unknown workload $workload"
    exit 1
}
set activity [dict get $activities $workload]
set clock [dict get $activity_clocks $design $workload]

# libraries of the corner
set corner_libs [dict create \
    slow [concat $::env(SLOW_CELL_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] \
    fast [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS) $::env(FAST_BLOCK_LIBS)] \
    typical [concat $::env(TYPICAL_CELL_LIBS) $::env(MACRO_LIBS) \
        [string map {_slow.lib _typical.lib} $::env(BLOCK_LIBS)]]]
if {![dict exists $corner_libs $corner]} {
    puts "FAIL ir_drop: unknown corner $corner"
    exit 1
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
    if {![file exists $lib]} {
        puts "FAIL ir_drop: no library $lib"
        exit 1
    }
    read_liberty $lib
}
read_db $checkpoint

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set faults 0

proc result {ok name detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::faults
    }
}

proc um {dbu} {
    return [expr {$dbu / double($::units)}]
}

# timing of the workload's mode, with routed wires where there are any
read_sdc [file join [file dirname $::env(SDC)] $workload.sdc]
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
set_wire_rc -clock -layer M5
foreach {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    puts "INFO ir_drop: $checkpoint has no routes, wires estimated from the placement"
    estimate_parasitics -placement
}

# hardened blocks
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(BLACKBOX)} {
        lappend blocks [$inst getName]
    }
}

set_power_activity -global -activity $activity -clock $clock
puts "INFO activity $workload: $activity toggles per $clock period on every data net, duty 0.5;\
    clocks at their own rate through their trees, clock gates open; SRAMs by their Liberty"

# power of the level's own cells, in W
utl::teeStringBegin
report_power -digits 4
set power_report [utl::teeStringEnd]
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_report -> internal switching leakage own_power]} {
    puts "FAIL ir_drop: no total in the power report"
    exit 1
}
puts [format "INFO power %s %s %s: %.2f mW of the level's own cells (internal %.2f, switching %.2f, leakage %.2f)" \
    $design $workload $corner [expr {1e3 * $own_power}] [expr {1e3 * $internal}] \
    [expr {1e3 * $switching}] [expr {1e3 * $leakage}]]

# Each bank draws the power of its own run of this check in the same workload
# and corner, spread over its supply pins.
set total_power $own_power
foreach name $blocks {
    set master [[$block findInst $name] getMaster]
    set block_report $out/[$master getName]_$workload.rpt
    set block_power ""
    set block_corner ""
    if {[file exists $block_report]} {
        set channel [open $block_report]
        foreach line [split [read $channel] \n] {
            regexp {^power_w (\S+)} $line -> block_power
            regexp {^corner (\S+)} $line -> block_corner
        }
        close $channel
    }
    if {$block_power eq "" || $block_corner ne $corner} {
        puts "FAIL ir_drop: no $corner power of $name in $block_report"
        exit 1
    }
    set_pdnsim_inst_power -inst $name -power $block_power
    set total_power [expr {$total_power + $block_power}]
    puts [format "INFO power %s: %.2f mW from %s" $name [expr {1e3 * $block_power}] $block_report]
}

# Sources: the bumps at the top, or points along the supply pins of a block
proc pin_sources {net_name} {
    set sources {}
    foreach term [[$::block findNet $net_name] getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $::grid_pin_layer} {
                    continue
                }
                set size [um [expr {min([$box dx], [$box dy])}]]
                if {[$box dx] >= [$box dy]} {
                    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
                    for {set x [expr {[um [$box xMin]] + $::pin_feed_pitch / 2}]} {$x < [um [$box xMax]]} \
                        {set x [expr {$x + $::pin_feed_pitch}]} {
                        lappend sources [list $x $y $size]
                    }
                } else {
                    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
                    for {set y [expr {[um [$box yMin]] + $::pin_feed_pitch / 2}]} {$y < [um [$box yMax]]} \
                        {set y [expr {$y + $::pin_feed_pitch}]} {
                        lappend sources [list $x $y $size]
                    }
                }
            }
        }
    }
    return $sources
}

proc bump_sources {net_name} {
    set sources {}
    set channel [open $::build/bumps.txt]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\s+\S+\s+(\S+)\s+(\S+)} $line -> net x y] && $net eq $net_name} {
            lappend sources [list $x $y $::bump_size]
        }
    }
    close $channel
    return $sources
}

if {[info exists bump_pitch]} {
    set bump_size [expr {$bump_pitch / 2}]
    set source_kind "bumps of $build/bumps.txt, $bump_size um across"
    if {![file exists $build/bumps.txt]} {
        puts "FAIL ir_drop: no bump file $build/bumps.txt"
        exit 1
    }
} else {
    set source_kind "$grid_pin_layer supply pins, every $pin_feed_pitch um"
}

# static drop of each net
set die [$block getDieArea]
set summary [open $out/${design}_$workload.rpt w]
puts $summary "design $design"
puts $summary "workload $workload"
puts $summary "database $checkpoint"
puts $summary "corner $corner"
puts $summary "supply_v $supply"
puts $summary "limit_pct $limit"
puts $summary "die_um [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts $summary "power_w $total_power"
foreach name $blocks {
    set box [[$block findInst $name] getBBox]
    puts $summary "block $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

set drops {}
foreach {net_name volts} [list VDD $supply VSS 0.0] {
    if {[info exists bump_pitch]} {
        set sources [bump_sources $net_name]
    } else {
        set sources [pin_sources $net_name]
    }
    if {[llength $sources] == 0} {
        puts "FAIL ir_drop $net_name: no sources from the $source_kind"
        incr faults
        continue
    }
    set source_file $out/${design}_${net_name}.vsrc
    set channel [open $source_file w]
    foreach source $sources {
        lassign $source x y size
        puts $channel [format "%.3f, %.3f, %.3f, %g" $x $y $size $volts]
    }
    close $channel
    puts "INFO sources $net_name: [llength $sources] from the $source_kind"

    set voltage_file $out/${design}_${workload}_${net_name}.volt
    file delete $voltage_file
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    utl::teeStringBegin
    set failed [catch {
        analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $voltage_file \
            -error_file $out/${design}_${workload}_${net_name}.errors
    } message]
    set grid_report [utl::teeStringEnd]
    if {$failed} {
        puts "FAIL ir_drop $net_name: analysis stopped: $message"
        incr faults
        continue
    }
    if {![regexp {Worstcase IR drop\s*:\s*(\S+)\s*V} $grid_report -> drop]} {
        puts "FAIL ir_drop $net_name: no worst drop in the grid report"
        incr faults
        continue
    }
    if {![file exists $voltage_file] || [file size $voltage_file] == 0} {
        puts "FAIL ir_drop $net_name: no voltage file $voltage_file"
        incr faults
        continue
    }
    set drop_mv [expr {1e3 * $drop}]
    set drop_pct [expr {100 * $drop / $supply}]
    dict set drops $net_name [list $drop_mv $drop_pct]
    puts $summary "net $net_name drop_mv $drop_mv file $voltage_file"
    set name [string tolower "${design}_${workload}_${net_name}"]
    puts [format "FIGURE %s_ir_drop_mv %.2f" $name $drop_mv]
    puts [format "FIGURE %s_ir_drop_pct %.3f" $name $drop_pct]
}
close $summary

# the limit holds for shift; the sign-off judges the functional figure
foreach net_name {VDD VSS} {
    if {![dict exists $drops $net_name]} {
        continue
    }
    lassign [dict get $drops $net_name] drop_mv drop_pct
    set detail [format "%s %s %.2f mV, %.3f%% of %g V at the %s corner, %.1f mW, limit %g%%" \
        $design $workload $drop_mv $drop_pct $supply $corner [expr {1e3 * $total_power}] $limit]
    if {$workload eq "shift"} {
        result [expr {$drop_pct <= $limit}] "ir_drop $net_name" $detail
    } else {
        puts "INFO ir_drop $net_name: $detail, judged by the sign-off"
    }
}

puts "ir_drop: $faults faults in $checkpoint"
if {$faults > 0} {
    exit 1
}
