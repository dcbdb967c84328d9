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

# clock wires that the tree builder left long, as from a far port
if {[info exists clock_wire_limit]} {
    repair_clock_nets -max_wire_length $clock_wire_limit
}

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

# Walks up through the tree's buffers and inverters to the net that the tree
# was built on
proc tree_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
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

# Late arrival in ps at the output of a leaf's driver, on placement wires
proc leaf_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
            if {$arrival ne ""} {
                return $arrival
            }
        }
    }
    return 0
}

# Of the leaves within sram_leaf_reach um of the nearest one, an SRAM clock
# pin takes the earliest. The SRAMs' read paths bind: 240 ps from the clock
# to the read data, then the check-bit tree, in one cycle, while their write
# inputs keep about 300 ps of setup, and an early clock also eases their
# hold. Hung on the nearest leaf, a south SRAM of the bank of run 030 was
# clocked 87 ps after the register that takes its read data, which missed
# setup by 16.4 ps on the routed wires; on the leaf nearest the leaves' mean
# arrival, 126 ps after it (-58.2 ps). The leaves' arrivals here, before the
# later repairs, still differ from the routed ones, so the ECO stage moves
# the clock of an SRAM whose read paths miss.
set sram_leaf_reach 40
set_propagated_clock [all_clocks]
set leaves [tree_leaves]
set leaf_arrivals {}
set leaf_means {}
dict for {root found} $leaves {
    set sum 0.0
    foreach leaf $found {
        set arrival [leaf_arrival [lindex $leaf 0]]
        dict set leaf_arrivals [[lindex $leaf 0] getName] $arrival
        set sum [expr {$sum + $arrival}]
    }
    dict set leaf_means $root [expr {$sum / [llength $found]}]
}
foreach {iterm net_name} $sram_clocks {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    if {[dict exists $leaves $net_name]} {
        set nearest_distance ""
        foreach leaf [dict get $leaves $net_name] {
            lassign $leaf net leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$nearest_distance eq "" || $distance < $nearest_distance} {
                set nearest_distance $distance
            }
        }
        set mean [dict get $leaf_means $net_name]
        foreach leaf [dict get $leaves $net_name] {
            lassign $leaf net leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance > $nearest_distance + [dbu $sram_leaf_reach]} {
                continue
            }
            set gap [expr {[dict get $leaf_arrivals [$net getName]] - $mean}]
            if {$best eq "" || $gap < $best_gap} {
                set best $distance
                set best_gap $gap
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
    puts [format "clock tree: %s on %s, %.1f um from its driver, %.1f ps from the leaves' mean arrival" \
        [[$iterm getInst] getName] [$nearest getName] [microns $best] $best_gap]
}
# Buffers at the root of a tree bring its registers' mean arrival up to a
# target in ps, one at a time while that narrows the gap. Returns the count.
proc pad_tree_root {clock root_cell target} {
    set block [ord::get_db_block]
    set root [[[$block findInst $root_cell] findITerm Y] getNet]
    set added 0
    while {$added < 100} {
        set gap [expr {$target - [mean_clock_arrival $clock]}]
        if {$gap < $::balance_step / 2} {
            break
        }
        set loads {}
        foreach iterm [$root getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set name ${clock}_balance_[llength [$block getInsts]]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::balance_cell] $name]
        set net [odb::dbNet_create $block ${name}_net]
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
    return $added
}

# Mean clock arrival in ps at a pin, midway between its early and late edge
proc pin_clock_arrival {pin_name clock} {
    set text ""
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin_name]]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at $pin_name"
    }
    return [expr {($early + $late) / 2}]
}

# Buffers in front of one pin until its arrival reaches a target in ps
proc pad_pin {pin_name clock target} {
    set block [ord::get_db_block]
    lassign [split $pin_name /] inst_name term_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $term_name]
    set added 0
    while {$added < 100 && $target - [pin_clock_arrival $pin_name $clock] >= $::balance_step / 2} {
        set name ${clock}_balance_[llength [$block getInsts]]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::balance_cell] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$iterm getNet]
        [$buffer findITerm Y] connect $net
        $iterm disconnect
        $iterm connect $net
        set box [$iterm getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        incr added
        estimate_parasitics -placement
    }
    return $added
}

set ::clock_tree_built 1

# Register clock pins behind a net, through the tree's buffers and inverters
proc registers_behind {net} {
    set pins {}
    set frontier [list $net]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|CKINV)} $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* $master]} {
                    lappend pins [$inst getName]/CLK
                }
            }
        }
        set frontier $next
    }
    return $pins
}

# The tree builder hangs a clock gate on a leaf like a register and builds a
# tree of its own behind it, so the gate's registers end the gate's delay
# and that tree's depth after the others: on the top of run 028 the 1,184
# registers behind the three gates of the control unit stood 60 to 70 ps
# after the rest at the fast corner, and set the core clock's spread of
# 212.2 ps at the slow one. Each gate's clock pin moves up its branch, one
# tree buffer at a time, while that brings its registers' mean arrival
# closer to the clock's mean.
proc hoist_gate {gate clock} {
    set block [ord::get_db_block]
    set inst [$block findInst $gate]
    set clock_pin [$inst findITerm CLK]
    set pins [registers_behind [[$inst findITerm GCLK] getNet]]
    if {[llength $pins] == 0} {
        return 0
    }
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [pin_clock_arrival $pin $clock]}]
    }
    set gap [expr {$sum / [llength $pins] - [mean_clock_arrival $clock]}]
    set first $gap
    set moved 0
    while {$gap > $::balance_step / 2 && $moved < 8} {
        set net [$clock_pin getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            break
        }
        set before [pin_clock_arrival $gate/CLK $clock]
        $clock_pin disconnect
        $clock_pin connect [[$driver findITerm A] getNet]
        estimate_parasitics -placement
        set after [expr {$gap - ($before - [pin_clock_arrival $gate/CLK $clock])}]
        if {abs($after) >= abs($gap)} {
            $clock_pin disconnect
            $clock_pin connect $net
            estimate_parasitics -placement
            break
        }
        set gap $after
        incr moved
    }
    puts [format "clock tree: %s up %d tree buffers, its %d registers %.1f ps from the mean of %s (%.1f before)" \
        $gate $moved [llength $pins] $gap $clock $first]
    return $moved
}
foreach {pattern clock} $hoisted_gates {
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
            hoist_gate [$inst getName] $clock
        }
    }
}

# Hardened blocks: the tree was built to their clock pins as to any register,
# with the blocks' insertion delays ignored. A block's registers then stand at
# its clock pin's arrival plus its own mean latency, which comes with its
# timing views. The later of the top's registers and each block's registers
# sets the target; the top's tree root, and each block's clock pin, get
# buffers up to it.
foreach {clock root_cell pins} $block_balance {
    set latency [string trim [read [open $::env(BLOCK_MEANS)]]]
    set target [mean_clock_arrival $clock]
    foreach pin $pins {
        set target [expr {max($target, [pin_clock_arrival $pin $clock] + $latency)}]
    }
    set before [mean_clock_arrival $clock]
    set added [pad_tree_root $clock $root_cell $target]
    puts [format "clock tree: %s %d buffers behind %s, mean arrival %.1f ps (%.1f before) against %.1f ps" \
        $clock $added $root_cell [mean_clock_arrival $clock] $before $target]
    foreach pin $pins {
        set before [pin_clock_arrival $pin $clock]
        set added [pad_pin $pin $clock [expr {$target - $latency}]]
        puts [format "clock tree: %s %d buffers in front of %s, registers at %.1f ps (%.1f before; pin plus %.1f ps inside)" \
            $clock $added $pin [expr {[pin_clock_arrival $pin $clock] + $latency}] [expr {$before + $latency}] $latency]
    }
}

# Clocks timed as synchronous get their own trees, which end far apart (the
# top's AXI tree about 500 ps ahead of its core tree). Buffers at the root of
# each such tree bring its mean register arrival to that of its reference
# clock.
foreach {clock reference root_cell} $balanced_clocks {
    set target [mean_clock_arrival $reference]
    set added [pad_tree_root $clock $root_cell $target]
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
reload_modes
report_scenes

# Scan enable branches. The enable's register is clocked early, so its paths
# need hold delay that the registers' setup can spare but the blocks' can't,
# and the repair can only pad the shared root. Each block pin and the
# registers' tree get a buffer of their own on the root, and delay goes in
# front of each of these until hold is met, as far as setup allows, and
# then in front of the buffers below where setup stopped it.
proc enable_slack {through side} {
    set worst ""
    foreach scene [get_scenes *] {
        foreach path [find_timing_paths -through [get_pins $through] -scenes $scene -path_delay $side -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Moves a pin to another net, through the marks that hold the scan enable
# tree against the repairs
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
    }
    connect_held $iterm $net
    $inst setDoNotTouch $held
}

# Connects a pin to a net of the held scan enable tree, which keeps its mark
proc connect_held {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

proc enable_branch {root name loads location} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_enable_branch_cell] $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach iterm $loads {
        move_pin $iterm $net
    }
    $root setDoNotTouch 0
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    return $buffer
}

# Buffers left driving nothing after the branches moved, held or not
proc remove_idle_enable_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && [llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
                $inst setDoNotTouch 0
                $out setDoNotTouch 0
                set in [[$inst findITerm A] getNet]
                if {$in ne "NULL"} {
                    $in setDoNotTouch 0
                }
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $out
                incr removed
                set again 1
            }
        }
    }
    return $removed
}

proc pad_enable_branch {buffer} {
    set block [ord::get_db_block]
    set input [$buffer findITerm A]
    set through [$buffer getName]/Y
    set added 0
    while {$added < 60} {
        set hold [enable_slack $through min]
        if {$hold eq "" || $hold >= $::hold_margin} {
            break
        }
        set name [$buffer getName]_delay_$added
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::balance_cell] $name]
        set net [odb::dbNet_create $block ${name}_net]
        connect_held [$delay findITerm A] [$input getNet]
        [$delay findITerm Y] connect $net
        move_pin $input $net
        $delay setLocation {*}[$buffer getLocation]
        $delay setPlacementStatus PLACED
        $delay setDoNotTouch 1
        estimate_parasitics -placement
        set setup [enable_slack $through max]
        if {$setup ne "" && $setup < $::hold_margin} {
            # setup can't spare it: take the last one out again
            set previous [[$delay findITerm A] getNet]
            move_pin $input $previous
            $delay setDoNotTouch 0
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $net
            estimate_parasitics -placement
            break
        }
        incr added
    }
    set hold [enable_slack $through min]
    puts [format "scan enable: %d delay cells in front of %s, hold %.1f ps, setup %.1f ps" \
        $added [$buffer getName] $hold [enable_slack $through max]]

    # Where setup stopped the padding short of hold, the buffers below take
    # the rest, each for its own loads, so one far leaf with little setup to
    # spare does not hold back the registers of the other leaves.
    if {$hold ne "" && $hold < $::hold_margin} {
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            set child [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$child getMaster] getName]]} {
                pad_enable_branch $child
            }
        }
    }
}

if {[info exists scan_enable_root_buffer]} {
    set root [[[$block findInst $scan_enable_root_buffer] findITerm A] getNet]
    set branches {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set pin [$inst findITerm $scan_enable_block_pin]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            continue
        }
        set box [$pin getBBox]
        lappend branches [enable_branch $root scan_enable_[$inst getName] [list $pin] [list [$box xMin] [$box yMin]]]
    }
    # the registers' tree: its highest buffers, wherever the repair hung them
    set tops {}
    foreach inst [$block getInsts] {
        if {![regexp {^scan_enable_l(\d+)_\d+$} [$inst getName] -> level]} {
            continue
        }
        dict lappend tops $level [$inst findITerm A]
    }
    set highest [lindex [lsort -integer [dict keys $tops]] end]
    lappend branches [enable_branch $root scan_enable_registers [dict get $tops $highest] \
        [[$block findInst $scan_enable_root_buffer] getLocation]]

    # A clock gate deep in the core tree, behind the balance buffers at its
    # root, gets its clock about 500 ps after the early branch's enable
    # (runs, record 013). Such gates move to a branch of their own, which is
    # delayed like the others.
    set late_gates {}
    set drivers {}
    foreach inst [$block getInsts] {
        if {[string match scan_enable_early_* [$inst getName]]} {
            lappend drivers $inst
        }
    }
    # down the early branch, through any buffer that a repair has put there
    while {[llength $drivers] > 0} {
        set drivers [lassign $drivers inst]
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                lappend drivers [$iterm getInst]
                continue
            }
            if {![string match ICG* $master]} {
                continue
            }
            set hold [enable_slack [[$iterm getInst] getName]/[[$iterm getMTerm] getName] min]
            if {$hold ne "" && $hold < $hold_margin} {
                lappend late_gates $iterm
                puts [format "scan enable: %s hold %.1f ps on the early branch" [[$iterm getInst] getName] $hold]
            }
        }
    }
    if {[llength $late_gates] > 0} {
        set box [[lindex $late_gates 0] getBBox]
        lappend branches [enable_branch $root scan_enable_late_gates $late_gates [list [$box xMin] [$box yMin]]]
    }
    puts "scan enable: [llength $late_gates] clock gates short of hold on the early branch moved to a branch of their own"
    puts "scan enable: [llength $branches] branches on [$root getName], [remove_idle_enable_buffers] idle buffers removed"
    estimate_parasitics -placement
    foreach buffer $branches {
        pad_enable_branch $buffer
    }
    detailed_placement
    estimate_parasitics -placement
}

# Hold delay in front of block input pins. A block's timing view asks for
# hold at its scan inputs of nearly the block's own clock latency (about
# 280 ps at the slow corner), and the repair's buffers stop short of it
# (runs, record 010). These paths have a shift period of setup to spare, so
# each pin gets a chain of delay cells of its own, as long as its hold
# needs and its setup allows, in rounds of a few cells. The margin is wider
# than the repair's, since the placement's wire estimate is rough here.
proc pin_slack {pin side} {
    set worst ""
    foreach scene [get_scenes *] {
        foreach path [find_timing_paths -to $pin -scenes $scene -path_delay $side -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc pad_pin_for_hold {iterm count} {
    set block [ord::get_db_block]
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set location [list [$box xMin] [$box yMin]]
    set base [string map {[ _ ] _ . _} "[$inst getName]_[[$iterm getMTerm] getName]"]
    for {set k 0} {$k < $count} {incr k} {
        set index 0
        while {[$block findInst ${base}_hold_$index] ne "NULL"} {
            incr index
        }
        set name ${base}_hold_$index
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::hold_pad_cell] $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$delay findITerm A] connect [$iterm getNet]
        [$delay findITerm Y] connect $net
        $iterm disconnect
        $iterm connect $net
        $delay setLocation {*}$location
        $delay setPlacementStatus PLACED
        $delay setDoNotTouch 1
    }
}

if {[info exists hold_padded_pins]} {
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [regexp $sram_masters [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [string match $hold_padded_pins [[$iterm getMTerm] getName]]} {
                lappend pins $iterm
            }
        }
    }
    set total 0
    for {set round 0} {$round < $hold_pad_rounds} {incr round} {
        estimate_parasitics -placement
        set padded 0
        set cells 0
        foreach iterm $pins {
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set hold [pin_slack [get_pins $name] min]
            if {$hold eq "" || $hold >= $hold_pad_margin} {
                continue
            }
            set setup [pin_slack [get_pins $name] max]
            set count [expr {min($hold_pad_step, int(ceil(($hold_pad_margin - $hold) / $hold_pad_delay)))}]
            if {$setup ne "" && $setup < $hold_pad_margin + $count * 2 * $hold_pad_delay} {
                continue
            }
            pad_pin_for_hold $iterm $count
            incr padded
            incr cells $count
        }
        incr total $cells
        puts "hold pads: round $round, $cells delay cells in front of $padded block pins"
        if {$padded == 0} {
            break
        }
    }
    estimate_parasitics -placement
    set worst_hold ""
    foreach iterm $pins {
        set hold [pin_slack [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] min]
        if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} {
            set worst_hold $hold
        }
    }
    puts [format "hold pads: %d delay cells at %d block pins, worst hold there %.1f ps" $total [llength $pins] $worst_hold]
    detailed_placement
}

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
legalize_outside_channels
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
