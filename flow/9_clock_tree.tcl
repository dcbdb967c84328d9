# Stage 9: clock tree, SRAM clock pins on the register tree, repair in every mode

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan.tcl]

# The tree is built in the functional mode alone. The shift mode's generated
# clocks at the group gates would stop the tree builder, and its shift clocks
# run on the same wires behind the clock muxes anyway.
load_checkpoint 8_detail_place
estimate_parasitics -placement

set block [ord::get_db_block]

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers that feed them, and every SRAM input would then
# need hold buffers. They are taken off before the tree and hung afterwards
# on the leaf of the register tree nearest to each pin.
set sram_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![regexp $sram_masters [$master getName]]} {
        continue
    }
    foreach pin $sram_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend sram_clocks $iterm [[$iterm getNet] getName]
        $iterm disconnect
    }
}
puts "clock tree: [expr {[llength $sram_clocks] / 2}] SRAM clock pins held back"

clock_tree_synthesis {*}$clock_tree_options

# The tree builder balances the test clock generator's own registers against
# the registers behind its gates, which left them about 800 ps after the
# gates. They go back onto the gates' clock net: the scan enable then
# launches early, so its paths keep their setup time, and the hold time that
# it needs is added once, in front of its tree.
foreach {pattern gate} $early_clock_registers {
    set net [[[$block findInst $gate] findITerm CLK] getNet]
    set moved 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
            set clock_pin [$inst findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $net
            incr moved
        }
    }
    puts "clock tree: $moved registers of $pattern on [$net getName], [remove_idle_buffers] idle tree buffers removed"
}

# Walks up through the tree's buffers to the net that the tree was built on
proc tree_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# Leaves: nets of the tree that reach register clock pins, by the place of
# their driver, under the net that the tree was built on
proc tree_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        set driver ""
        set registers 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [$master getName]]} {
                incr registers
            }
        }
        if {$driver ne "" && $registers > 0 && [string match BUF* [[$driver getMaster] getName]]} {
            set box [$driver getBBox]
            dict lappend leaves [[tree_root $net] getName] \
                [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $leaves
}

set leaves [tree_leaves]
foreach {iterm net_name} $sram_clocks {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    if {[dict exists $leaves $net_name]} {
        foreach leaf [dict get $leaves $net_name] {
            lassign $leaf net leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $net
            }
        }
    }
    if {$best eq ""} {
        # no register leaf under this clock: back on its own net
        $iterm connect [$block findNet $net_name]
        puts "clock tree: [[$iterm getInst] getName] back on $net_name"
        continue
    }
    $iterm connect $nearest
    puts [format "clock tree: %s on %s, %.1f um from its driver" \
        [[$iterm getInst] getName] [$nearest getName] [microns $best]]
}
# Clocks timed as synchronous get their own trees, which end far apart (the
# top's AXI tree about 500 ps ahead of its core tree). Buffers at the root of
# each such tree bring its mean register arrival to that of its reference
# clock, one at a time while that narrows the gap.
set ::clock_tree_built 1
foreach {clock reference root_cell} $balanced_clocks {
    set target [mean_clock_arrival $reference]
    set root [[[$block findInst $root_cell] findITerm Y] getNet]
    set added 0
    while {$added < 100} {
        set gap [expr {$target - [mean_clock_arrival $clock]}]
        if {$gap < $balance_step / 2} {
            break
        }
        set loads {}
        foreach iterm [$root getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $balance_cell] ${clock}_balance_$added]
        set net [odb::dbNet_create $block ${clock}_balance_${added}_net]
        $net setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $root
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}[[$block findInst $root_cell] getLocation]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        set root $net
        incr added
        estimate_parasitics -placement
    }
    puts [format "clock tree: %s %d buffers behind %s, mean arrival %.1f ps against %.1f ps of %s" \
        $clock $added $root_cell [mean_clock_arrival $clock] $target $reference]
}
set ::clock_tree_built 0
report_clock_skew -digits 1

# Clock gates whose enable comes straight from a port sit near the root of
# the tree, about 300 ps ahead of the registers from which the port budget
# counts, so the enable misses the gate's setup. A few buffers in front of
# their clock pins move these gates, and the registers behind them, later.
set delayed 0
foreach inst [$block getInsts] {
    foreach {pattern count} $delayed_gates {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        set master [[ord::get_db] findMaster $gate_delay_cell]
        set location [$inst getLocation]
        for {set k 0} {$k < $count} {incr k} {
            set name [$inst getName]_clock_delay_$k
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            [$buffer findITerm A] connect [$clock_pin getNet]
            [$buffer findITerm Y] connect $net
            $clock_pin disconnect
            $clock_pin connect $net
            $buffer setLocation {*}$location
            $buffer setPlacementStatus PLACED
            $buffer setDoNotTouch 1
        }
        incr delayed
    }
}
puts "clock tree: $delayed gates clocked later"
detailed_placement

restitch_by_leaf

# Constraints again with the tree built: every mode with propagated clocks
# and port budgets from the mean arrival at the registers.
set ::clock_tree_built 1
load_modes
estimate_parasitics -placement
report_scenes

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set summary [open $build/9_timing_summary.rpt w]
puts $summary "every mode and corner, placement parasitics, propagated clocks"
report_scenes $summary
close $summary
report_scenes
report_clock_skew -digits 1 > $build/9_clock.rpt
report_clock_latency -digits 1 >> $build/9_clock.rpt
report_design_area

save_checkpoint 9_clock_tree
