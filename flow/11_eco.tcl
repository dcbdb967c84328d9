# Stage 11 ECO: the last limit and hold misses, mended on the routed database
#
# The repairs of stage 10 judge wires by the global route's estimate. The
# detailed router takes some nets round other wires: on the extracted wires
# of run 026 the bank had two buffer inputs over the 320 ps slew limit (a
# 100 um span along the bank's south edge routed as a 299 um wire, up over
# the SRAMs and back), one register clock pin at 113 ps against the typical
# corner's 60 ps (a 44 um span routed as 156 um), and two SRAM data inputs
# that missed hold at the fast corner by up to 1 ps.
#
# Each round extracts the routed wires and inserts cells where they are needed:
#   - register clock pins over eco_clock_slew at the slow corner move to the
#     nearest leaf net of the tree whose driver's arrival is within
#     eco_clock_match of their own leaf's at both corners; where no leaf is
#     nearer, a copy of their leaf buffer at their centre, driven from that
#     leaf's own input net, takes them. Either keeps them at their leaf's
#     arrival: in run 028 a clock buffer of their own, driven from the leaf
#     net, clocked a port register of the bank 90.5 ps after the port
#     registers' mean, against sign-off's 45 ps;
#   - standard cell inputs over eco_signal_slew at the slow corner get a
#     buffer halfway along their wire from the driver;
#   - a data input under eco_hold_target at a fast scene gets a delay buffer
#     in front of it, where setup leaves it at least eco_hold_setup_room in
#     every scene;
#   - a register on a port's path whose clock arrives over eco_port_skew from
#     the mean of all the registers of its clock at the slow corner moves to
#     the nearest tree net of the same origin that brings it within
#     eco_port_match of that mean at both corners: sign-off holds port
#     registers within 5% of the period of their mean (45 ps at the core
#     clock), and on the bank of run 031 a late leaf clocked
#     u_intake.cmd_credit 48.8 ps after it;
#   - a port whose net meets no buffer gets a buffer at its pin: the setup
#     repair of the detailed placement stage may take out the
#     buffer that each port got after global placement, as it took out that
#     of the bank's input out_ready in run 031, which then met an OR2 gate;
#   - hold buffers in front of a data input that misses setup at a slow
#     scene take the SLVT flavour of their size, one at a time, where the
#     input's hold stays at eco_hold_target or more in every scene. The hold
#     repairs of the clock tree and global route stages judge wires by
#     estimates: on the top of run 036 they left the mesh input
#     mesh_req_wdata[262] with 27.8 ps of hold at the fast corner, and 39.5
#     to 91.4 ps in the other scenes, behind seven hold buffers, while its
#     setup missed by 99.7 ps. An SLVT buffer saves about twice at the slow
#     corner what it loses at the fast one, and the swap keeps every wire:
#     taking the buffers out instead had 560 nets of the crowded mesh input
#     rows routed again, and the router did not converge;
#   - a net held as built (the scan enable tree) whose inputs are over
#     eco_signal_slew keeps its wire and loads, and its driver takes the
#     smallest larger size of its kind that brings them under the target
#     while their hold stays at eco_hold_target or more in every scene, or,
#     where no size serves, a buffer halfway to them, held as built too. The
#     repair at placement had left one leaf of the top's tree of run 032 a
#     BUFx2, and BUFx2 wire-length buffers on four of its nets, whose routed
#     wires took 24 enable pins to 337 ps and four to 536 ps, against the
#     320 ps limit.
# The new cells are legalised with every other cell locked, the wires of the
# nets that they touch are removed, and the router connects them again. The
# rounds end when one finds nothing to mend, or after eco_rounds.

source [file join [file dirname [info script]] load.tcl]

# Targets in ps. The clock pins' limit is 60 ps at the typical corner, where
# cells are faster than at the slow one and wires are the same. On the bank
# of run 026, 206 register clock pins were over 60 ps at the slow corner, and
# sign-off found one over 60 ps at the typical corner: 113 ps, made by its
# wire, at the only pin over 80 ps at the slow corner. The signal target
# leaves 20 ps under the 320 ps limit and the hold target 5 ps over zero for
# the difference between this extraction and sign-off's (sign-off read the
# run 026 bank's worst hold 0.9 ps lower).
set eco_clock_slew 75
set eco_signal_slew 300
set eco_hold_target 5
set eco_hold_setup_room 40
# a leaf whose driver arrives within this of the pin's own leaf (ps, late at
# the slow corner and early at the fast one) may take the pin
set eco_clock_match 10
set eco_signal_cell BUFx6f_ASAP7_75t_SL
set eco_hold_cell BUFx2_ASAP7_75t_R
# sizes that a held net's driver may take, smallest first, in its own
# threshold voltage
set eco_held_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
set eco_rounds 6
# port registers: the skew from their mean that moves one, the distance from
# that mean (late at the slow corner, early at the fast one) that a new tree
# net must bring it within, both in ps, and the reach of that net in um
set eco_port_skew 35
set eco_port_match 20
set eco_port_reach 60
# SRAM clocks moved for their read paths: the reach in um, and the setup
# won beyond the miss in ps
set eco_macro_reach 60
set eco_macro_gain 10
# Further than this (ps) ahead of the need, the write inputs' hold would take
# more delay cells than the rounds add: a leaf 175 ps early was the nearest
# one to a south SRAM of the bank of run 031
set eco_macro_window 80

proc extract {} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    reload_modes
}

proc pin_slew {pin} {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        return 0
    }
    return $slew
}

proc pin_xy {pin} {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

proc pin_xy_microns {pin} {
    lassign [pin_xy $pin] x y
    return [list [microns $x] [microns $y]]
}

proc is_clock_net {pin} {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
    return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

# a net that the flow holds as built (the scan enable tree) is left alone
proc is_held_net {pin} {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
    return [expr {$net ne "NULL" && [$net isDoNotTouch]}]
}

proc driver_of {pin} {
    return [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
}

proc is_macro_pin {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

# register clock pins over the target, by the net that drives them
proc clock_misses {target} {
    set misses {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[pin_slew $pin] > $target && ![is_held_net $pin]} {
            set net [get_full_name [get_nets -of_objects $pin]]
            dict lappend misses $net $pin
        }
    }
    return $misses
}

# standard cell inputs over the target, by net
proc signal_misses {target} {
    set misses {}
    foreach pin [get_pins -hierarchical * -filter "direction==input"] {
        if {[pin_slew $pin] <= $target || [is_macro_pin $pin]} {
            continue
        }
        if {[is_clock_net $pin] || [llength [driver_of $pin]] != 1} {
            continue
        }
        set net [get_full_name [get_nets -of_objects $pin]]
        if {[is_held_net $pin]} {
            dict lappend ::held_slews $net $pin
            continue
        }
        dict lappend misses $net $pin
    }
    return $misses
}

# the worst slew and the worst hold slack over every scene of a net's inputs
proc held_net_state {pins} {
    set slew 0
    set hold ""
    foreach pin $pins {
        set slew [expr {max($slew, [pin_slew $pin])}]
        set slack [get_property $pin slack_min]
        if {$slack ne "" && ($hold eq "" || $slack < $hold)} {
            set hold $slack
        }
    }
    return [list $slew $hold]
}

# A held net over the slew target: its driver takes the smallest larger size
# of its kind that brings the inputs under the target with their hold kept,
# or stays as it is. Returns the driver's name when it was changed.
proc size_held_driver {net pins} {
    global eco_signal_slew eco_hold_target eco_held_sizes
    set db [ord::get_db]
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [driver_of [lindex $pins 0]]]]]
    set master [$inst getMaster]
    set name [$master getName]
    lassign [held_net_state $pins] slew hold
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_\w+)$} $name -> size vt] || [set at [lsearch -exact $eco_held_sizes $size]] < 0} {
        puts "eco: held net $net [format %.1f $slew] ps left: its driver $name has no larger size listed"
        return ""
    }
    # the tree's cells are held too: the hold is lifted for the change alone
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach larger [lrange $eco_held_sizes [expr {$at + 1}] end] {
        set candidate [$db findMaster $larger$vt]
        if {$candidate eq "NULL"} {
            continue
        }
        $inst swapMaster $candidate
        lassign [held_net_state $pins] new_slew new_hold
        # hold stays at the target, or where it was already under it, no lower
        if {$new_hold ne "" && $new_hold < $eco_hold_target && ($hold eq "" || $new_hold < $hold)} {
            break
        }
        if {$new_slew <= $eco_signal_slew} {
            puts [format "eco: held net %s: driver %s %s to %s, inputs %.1f to %.1f ps, hold %.1f ps" \
                $net [$inst getName] $name [$candidate getName] $slew $new_slew $new_hold]
            $inst setDoNotTouch $held
            return [$inst getName]
        }
    }
    $inst swapMaster $master
    $inst setDoNotTouch $held
    puts [format "eco: held net %s, %d inputs up to %.1f ps (hold %s ps) left: no size of %s meets the target with hold kept" \
        $net [llength $pins] $slew [expr {$hold eq "" ? "none" : [format %.1f $hold]}] $name]
    foreach pin $pins {
        puts "eco: held net $net input [get_full_name $pin] [format %.1f [pin_slew $pin]] ps"
    }
    return ""
}

# The clock tree's root for a leaf buffer, through clock gates
proc clock_root {inst} {
    set block [ord::get_db_block]
    for {set depth 0} {$depth < 8} {incr depth} {
        set name [lindex [clock_origin $inst] 0]
        set gate [$block findInst $name]
        if {$gate eq "NULL" || [$gate findITerm CLK] eq "NULL" || [[$gate findITerm CLK] getNet] eq "NULL"} {
            return $name
        }
        set driver ""
        foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [[[$gate findITerm CLK] getNet] getName]
        }
        set inst $driver
    }
    return $name
}

# Flip-flops' clock pins driven by the tree, as {root {pin late early}...},
# with the late arrival at the slow corner and the early one at the fast one
proc register_clocks {} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            continue
        }
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![is_tree_buffer $driver]} {
            continue
        }
        set pin [get_pins [$inst getName]/CLK]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} {
            continue
        }
        dict lappend found [clock_root $driver] [list [$inst getName] $late $early]
    }
    return $found
}

# Registers on the ports' paths over eco_port_skew from the mean of all the
# registers of their clock, as {clock pin name} {mean late, mean early}
proc port_skew_misses {} {
    set cells {}
    foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
                     [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        if {![get_property $pin is_port]} {
            dict set cells [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    set misses {}
    dict for {root registers} [register_clocks] {
        set late 0.0
        set early 0.0
        foreach register $registers {
            set late [expr {$late + [lindex $register 1]}]
            set early [expr {$early + [lindex $register 2]}]
        }
        set late [expr {$late / [llength $registers]}]
        set early [expr {$early / [llength $registers]}]
        foreach register $registers {
            lassign $register name pin_late pin_early
            if {[dict exists $cells $name] && abs($pin_late - $late) > $::eco_port_skew} {
                dict set misses $name/CLK [list $late $early]
            }
        }
    }
    return $misses
}

# Moves a port register's clock pin to the nearest tree net of its origin
# within eco_port_reach whose driver, with the pin's own wire delay, brings
# it within eco_port_match of the means. Returns the nets touched.
proc move_port_register {name means leaves} {
    set block [ord::get_db_block]
    lassign $means want_late want_early
    set pin [get_pins $name]
    set iterm [$block findITerm $name]
    set net [$iterm getNet]
    set driver [driver_of $pin]
    set leaf_inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set origin [clock_origin $leaf_inst]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    # the pin's own wire, from its driver's output
    set wire_late [expr {$late - [get_property $driver arrival_max_rise]}]
    set wire_early [expr {$early - [get_property $driver arrival_min_rise]}]
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach candidate $leaves {
        lassign $candidate leaf cx cy cand_late cand_early cand_origin
        if {$cand_origin ne $origin || $leaf eq [$leaf_inst getName]} {
            continue
        }
        if {abs($cand_late + $wire_late - $want_late) > $::eco_port_match
            || abs($cand_early + $wire_early - $want_early) > $::eco_port_match} {
            continue
        }
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance > [dbu $::eco_port_reach]} {
            continue
        }
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $leaf $distance $cand_late]
        }
    }
    if {$best eq ""} {
        puts [format "eco: port register %s at %.1f ps against a mean of %.1f ps left: no tree net within %s um comes within %s ps of the mean" \
            $name $late $want_late $::eco_port_reach $::eco_port_match]
        return {}
    }
    lassign $best leaf distance arrival
    set new_net [[[$block findInst $leaf] findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $new_net
    puts [format "eco: port register %s at %.1f ps against a mean of %.1f ps moves from %s to %s (%.1f ps), %.1f um away" \
        $name $late $want_late [$leaf_inst getName] $leaf $arrival [microns $distance]]
    return [list [$net getName] [$new_net getName]]
}

# Signal ports whose net meets no buffer at all, by net name: the clocks, the
# nets held as built (the case ports' own buffers) and tied ports are left out
proc unbuffered_ports {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
            continue
        }
        set buffered 0
        set tied 0
        set cells 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            incr cells
            if {[string match TIE* [$master getName]]} {
                set tied 1
            } elseif {![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]]} {
                set buffered 1
            }
        }
        if {$cells > 0 && !$buffered && !$tied} {
            dict set found [$net getName] [$bterm getName]
        }
    }
    return $found
}

# data inputs of registers and macros whose hold slack at a fast scene is
# under the target
proc hold_misses {target} {
    set misses {}
    set fast [lmap scene [get_scenes *_fast] {get_name $scene}]
    foreach scene $fast {
        foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max $target] {
            set pin [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
                dict set misses $pin $slack
            }
        }
    }
    return $misses
}

# Buffers in front of a pin whose outputs drive nothing else, nearest first,
# up to the first other cell, a port or a net with more loads
proc buffer_chain {pin} {
    set chain {}
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [get_ports -quiet -of_objects $net] ne ""} {
            break
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1 || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] != 1} {
            break
        }
        set cell [get_cells -of_objects $driver]
        if {![regexp {^BUF} [get_property $cell ref_name]]} {
            break
        }
        lappend chain [get_full_name $cell]
        set pin [get_pins [get_full_name $cell]/A]
    }
    return $chain
}

# worst hold slack of a pin over every scene
proc worst_hold {pin} {
    set worst ""
    foreach scene [get_scenes *] {
        foreach path [find_timing_paths -path_delay min -scene [get_name $scene] -to $pin -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# SLVT flavours for the hold buffers of inputs that miss setup
proc hold_flavours {target} {
    set ends {}
    foreach scene [get_scenes *_slow] {
        foreach path [find_timing_paths -path_delay max -scene [get_name $scene] -group_path_count 5000 \
                          -endpoint_path_count 1 -slack_max 0] {
            dict set ends [get_full_name [get_property $path endpoint]] 1
        }
    }
    set block [ord::get_db_block]
    set swapped 0
    set inputs 0
    dict for {name unused} $ends {
        set pin [get_pins $name]
        set count 0
        foreach buffer [buffer_chain $pin] {
            if {![regexp {^hold[0-9]+$} $buffer]} {
                continue
            }
            set inst [$block findInst $buffer]
            set master [$inst getMaster]
            if {![regexp {^(.*)_(R|L)$} [$master getName] -> stem]} {
                continue
            }
            set faster [[ord::get_db] findMaster ${stem}_SL]
            if {$faster eq "NULL"} {
                continue
            }
            $inst swapMaster $faster
            set hold [worst_hold $pin]
            if {$hold eq "" || $hold < $target} {
                $inst swapMaster $master
                continue
            }
            incr count
        }
        if {$count > 0} {
            incr swapped $count
            incr inputs
        }
    }
    puts "eco: $swapped hold buffers in front of $inputs inputs that miss setup take the SLVT flavour"
    return $swapped
}

proc eco_cells {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match eco_* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

proc is_tree_buffer {inst} {
    return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

# The cell or port where a clock buffer's chain of tree buffers starts (a
# root, a clock gate or a mux), with the number of inverters on the way. Two
# leaves with the same origin carry the same clock, gated alike and of the
# same sense.
proc clock_origin {inst} {
    set inverted 0
    while {[is_tree_buffer $inst]} {
        if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return [list none $inverted]
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            return [list [$net getName] $inverted]
        }
        set inst $next
    }
    return [list [$inst getName] $inverted]
}

# the tree's buffers, leaves and the levels above them: {name x y late
# early origin} with the output's late arrival (slow corner) and early
# arrival (fast corner) in ps
proc clock_leaves {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_* [$inst getName]] && ![string match eco_clock* [$inst getName]]} {
            continue
        }
        set out [$inst findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set pin [get_pins [$inst getName]/Y]
        lassign [$out getAvgXY] found x y
        lappend leaves [list [$inst getName] $x $y [get_property $pin arrival_max_rise] \
                            [get_property $pin arrival_min_rise] [clock_origin $inst]]
    }
    return $leaves
}

# Moves the clock pins of one net to a leaf of the same origin that matches
# their own leaf's arrival: the nearest such leaf nearer to them than their
# own driver, or else a copy of their leaf buffer, driven from its input net,
# at their centre. A pin whose driver is no tree buffer stays. Returns the
# names of the nets touched.
proc rehang_clock_pins {net pins leaves match} {
    set block [ord::get_db_block]
    set driver [driver_of [lindex $pins 0]]
    set leaf [get_full_name [get_cells -of_objects $driver]]
    set leaf_inst [$block findInst $leaf]
    if {$leaf_inst eq "NULL" || ![is_tree_buffer $leaf_inst]} {
        foreach pin $pins {
            puts "eco: clock pin [get_full_name $pin] [format %.1f [pin_slew $pin]] ps left: its driver $leaf is no tree buffer"
        }
        return {}
    }
    set origin [clock_origin $leaf_inst]
    set late [get_property $driver arrival_max_rise]
    set early [get_property $driver arrival_min_rise]
    lassign [pin_xy $driver] dx dy
    set sx 0
    set sy 0
    foreach pin $pins {
        lassign [pin_xy $pin] x y
        incr sx $x
        incr sy $y
        puts "eco: clock pin [get_full_name $pin] [format %.1f [pin_slew $pin]] ps on $leaf"
    }
    set n [llength $pins]
    set cx [expr {$sx / $n}]
    set cy [expr {$sy / $n}]
    set own [expr {abs($dx - $cx) + abs($dy - $cy)}]
    set best ""
    foreach candidate $leaves {
        lassign $candidate name x y cand_late cand_early cand_origin
        if {$name eq $leaf || $cand_origin ne $origin
            || abs($cand_late - $late) > $match || abs($cand_early - $early) > $match} {
            continue
        }
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $own && ($best eq "" || $distance < [lindex $best 1])} {
            set best [list $name $distance]
        }
    }
    set old_net [$block findNet $net]
    if {$best ne ""} {
        set name [lindex $best 0]
        set new_net [[[$block findInst $name] findITerm Y] getNet]
        puts "eco: [llength $pins] clock pins of $net move to $name, [format %.1f [microns [lindex $best 1]]] um from them ([format %.1f [microns $own]] um from $leaf)"
    } else {
        # a copy of the leaf buffer, on the leaf buffer's own input net
        set input [$leaf_inst findITerm A]
        set count [llength [eco_cells]]
        while {[$block findInst eco_clock_$count] ne "NULL"} {
            incr count
        }
        set inst [odb::dbInst_create $block [$leaf_inst getMaster] eco_clock_$count]
        set new_net [odb::dbNet_create $block eco_clock_net_$count]
        $new_net setSigType CLOCK
        set master [$leaf_inst getMaster]
        $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        [$inst findITerm [[$input getMTerm] getName]] connect [$input getNet]
        [$inst findITerm Y] connect $new_net
        puts "eco: [llength $pins] clock pins of $net move to eco_clock_$count, a copy of $leaf on [[$input getNet] getName]: no leaf within $match ps is nearer"
    }
    foreach pin $pins {
        set iterm [$block findITerm [get_full_name $pin]]
        $iterm disconnect
        $iterm connect $new_net
    }
    return [list $net [$new_net getName]]
}

# SRAMs whose read paths miss setup at a slow scene, with the worst slack:
# {instance slack}
proc macro_setup_misses {} {
    set misses {}
    foreach scene [get_scenes *_slow] {
        foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max 0] {
            set start [get_property $path startpoint]
            if {![is_macro_pin $start]} {
                continue
            }
            set inst [get_full_name [get_cells -of_objects $start]]
            # SRAMs only: a hardened block's clock is balanced on its own
            if {![regexp $::sram_masters [get_property [get_cells $inst] ref_name]]} {
                continue
            }
            set slack [get_property $path slack]
            if {![dict exists $misses $inst] || $slack < [dict get $misses $inst]} {
                dict set misses $inst $slack
            }
        }
    }
    return $misses
}

# Moves an SRAM's clock pin to an earlier tree net of the same origin, a
# leaf or a level above one, whose driver stands within
# eco_macro_reach um of the pin, the latest one that wins its read paths'
# miss and eco_macro_gain ps more, and none that is over eco_macro_window ps
# earlier still. Its write inputs have setup to spare,
# and the hold rounds that follow pad any of them that then miss hold.
# Returns the names of the nets touched.
proc move_macro_clock {name slack leaves} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set clock_pin ""
    foreach pin $::sram_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set clock_pin $iterm
            break
        }
    }
    if {$clock_pin eq ""} {
        puts "eco: $name misses setup by [format %.1f $slack] ps and has no clock pin to move"
        return {}
    }
    set net [$clock_pin getNet]
    set driver [driver_of [get_pins $name/[[$clock_pin getMTerm] getName]]]
    set leaf_inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$leaf_inst eq "NULL" || ![is_tree_buffer $leaf_inst]} {
        puts "eco: $name misses setup by [format %.1f $slack] ps, and its clock's driver is no tree buffer"
        return {}
    }
    set origin [clock_origin $leaf_inst]
    set late [get_property $driver arrival_max_rise]
    set want [expr {$late + $slack - $::eco_macro_gain}]
    lassign [$clock_pin getAvgXY] found x y
    set best ""
    foreach candidate $leaves {
        lassign $candidate leaf cx cy cand_late cand_early cand_origin
        if {$cand_origin ne $origin || $cand_late > $want || $cand_late < $want - $::eco_macro_window} {
            continue
        }
        if {abs($cx - $x) + abs($cy - $y) > [dbu $::eco_macro_reach]} {
            continue
        }
        if {$best eq "" || $cand_late > [lindex $best 1]} {
            set best [list $leaf $cand_late]
        }
    }
    if {$best eq ""} {
        puts "eco: $name misses setup by [format %.1f $slack] ps; no leaf within $::eco_macro_reach um arrives between [format %.1f [expr {$want - $::eco_macro_window}]] and [format %.1f $want] ps"
        return {}
    }
    lassign $best leaf arrival
    set new_net [[[$block findInst $leaf] findITerm Y] getNet]
    $clock_pin disconnect
    $clock_pin connect $new_net
    puts [format "eco: %s misses setup by %.1f ps: its clock moves from %s (%.1f ps) to %s (%.1f ps)" \
        $name $slack [get_full_name [get_cells -of_objects $driver]] $late $leaf $arrival]
    return [list [$net getName] [$new_net getName]]
}

# the net that a new buffer drives
proc output_net {buffer} {
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    return [[$inst findITerm Y] getNet]
}

# One round: find the misses on the extracted wires, insert the cells, place
# them with every other cell locked, remove the wires of the nets that they
# touch and route again. Returns the number of cells inserted.
proc eco_round {round} {
    global eco_clock_slew eco_signal_slew eco_hold_target eco_hold_setup_room
    global eco_clock_match eco_signal_cell eco_hold_cell build
    set block [ord::get_db_block]
    extract
    puts "eco: round $round"
    report_scenes
    set clocks [clock_misses $eco_clock_slew]
    set ::held_slews {}
    set signals [signal_misses $eco_signal_slew]
    set held_slews $::held_slews
    set holds [hold_misses $eco_hold_target]
    set macros [macro_setup_misses]
    set ports [unbuffered_ports]
    set skews [port_skew_misses]
    puts "eco: round $round: [dict size $clocks] clock nets, [dict size $signals] signal nets, [dict size $held_slews] held nets, [dict size $holds] hold ends, [dict size $macros] SRAMs short of setup, [dict size $ports] ports without a buffer, [dict size $skews] port registers off their mean"
    set before [eco_cells]
    set touched {}
    global_route -start_incremental

    # clock pins: onto a nearer leaf of the same arrival
    set rehung 0
    if {[dict size $clocks] > 0 || [dict size $macros] > 0 || [dict size $skews] > 0} {
        set leaves [clock_leaves]
        dict for {name means} $skews {
            set nets [move_port_register $name $means $leaves]
            if {[llength $nets] > 0} {
                lappend touched {*}$nets
                incr rehung
            }
        }
        dict for {name slack} $macros {
            set nets [move_macro_clock $name $slack $leaves]
            if {[llength $nets] > 0} {
                lappend touched {*}$nets
                incr rehung
            }
        }
        dict for {net pins} $clocks {
            lappend touched {*}[rehang_clock_pins $net $pins $leaves $eco_clock_match]
            incr rehung [llength $pins]
        }
        global_connect
    }

    # signal inputs: a buffer halfway between the driver and the pins' centre
    dict for {net pins} $signals {
        lassign [pin_xy [driver_of [lindex $pins 0]]] dx dy
        set sx 0
        set sy 0
        foreach pin $pins {
            lassign [pin_xy $pin] x y
            incr sx $x
            incr sy $y
            puts "eco: signal pin [get_full_name $pin] [format %.1f [pin_slew $pin]] ps"
        }
        set n [llength $pins]
        set at [list [microns [expr {($dx + $sx / $n) / 2}]] [microns [expr {($dy + $sy / $n) / 2}]]]
        set buffer [insert_buffer -buffer_cell $eco_signal_cell -load_pins $pins -location $at \
                        -buffer_name eco_slew -net_name eco_slew]
        lappend touched $net [[output_net $buffer] getName]
    }

    # ports: a buffer at the pin, between it and all that its net meets
    dict for {net port} $ports {
        set box [[[ord::get_db_block] findBTerm $port] getBBox]
        set at [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        set buffer [insert_buffer -buffer_cell $::port_buffer -net $net -location $at \
                        -buffer_name eco_port -net_name eco_port]
        puts "eco: port $port: buffer [get_full_name $buffer] at its pin"
        lappend touched $net [[output_net $buffer] getName]
    }

    # hold: a delay buffer at the pin, where setup leaves room for it
    dict for {name slack} $holds {
        set pin [get_pins $name]
        set setup [get_property $pin slack_max]
        if {[is_held_net $pin]} {
            puts "eco: hold end $name at [format %.1f $slack] ps left: its net is held as built"
            continue
        }
        if {$setup eq "" || $setup < $eco_hold_setup_room} {
            puts "eco: hold end $name at [format %.1f $slack] ps left: setup slack $setup ps"
            continue
        }
        puts "eco: hold end $name at [format %.1f $slack] ps, setup slack [format %.1f $setup] ps"
        set net [get_full_name [get_nets -of_objects $pin]]
        set buffer [insert_buffer -buffer_cell $eco_hold_cell -load_pins [list $pin] \
                        -location [pin_xy_microns $pin] -buffer_name eco_hold -net_name eco_hold]
        lappend touched $net [[output_net $buffer] getName]
    }

    # held nets: a larger driver, placed again with the new cells; where no
    # size serves, a buffer halfway to the inputs, as on other nets, which
    # is held as built too
    set resized {}
    dict for {net pins} $held_slews {
        set driver [size_held_driver $net $pins]
        if {$driver ne ""} {
            lappend resized $driver
            continue
        }
        set held_net [$block findNet $net]
        $held_net setDoNotTouch 0
        lassign [pin_xy [driver_of [lindex $pins 0]]] dx dy
        set sx 0
        set sy 0
        foreach pin $pins {
            lassign [pin_xy $pin] x y
            incr sx $x
            incr sy $y
        }
        set n [llength $pins]
        set at [list [microns [expr {($dx + $sx / $n) / 2}]] [microns [expr {($dy + $sy / $n) / 2}]]]
        # the buffer can't go before a load that is held too, such as the
        # next buffer of the scan enable tree, until the load is let go
        set held_loads {}
        foreach pin $pins {
            set load [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {[$load isDoNotTouch]} {
                $load setDoNotTouch 0
                lappend held_loads $load
            }
        }
        set buffer [insert_buffer -buffer_cell $eco_signal_cell -load_pins $pins -location $at \
                        -buffer_name eco_slew -net_name eco_slew]
        foreach load $held_loads {
            $load setDoNotTouch 1
        }
        set inst [$block findInst [get_full_name $buffer]]
        $held_net setDoNotTouch 1
        $inst setDoNotTouch 1
        [output_net $buffer] setDoNotTouch 1
        puts "eco: held net $net: buffer [$inst getName] before its [llength $pins] inputs"
        lappend touched $net [[output_net $buffer] getName]
    }

    set added {}
    foreach name [eco_cells] {
        if {$name ni $before} {
            lappend added $name
        }
    }
    puts "eco: round $round: [llength $added] cells added, [llength $resized] held drivers resized, $rehung clock pins moved"
    set added [concat $added $resized]
    if {[llength $added] == 0 && $rehung == 0} {
        global_route -end_incremental
        return 0
    }

    # only the new cells move: every other cell is locked while they are legalised
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getName] ni $added && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # the nets whose pins changed or moved are routed again
    foreach name $added {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend touched [$net getName]
            }
        }
    }
    set touched [lsort -unique $touched]
    foreach name $touched {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: round $round: [llength $touched] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $build/11_eco_drc.rpt -droute_end_iter 64 -verbose 1
    return [expr {[llength $added] + $rehung}]
}

set ::clock_tree_built 1
load_checkpoint 11_detail_route modes
set_routing_layers -signal $signal_layers -clock $clock_layers


# Rounds until one finds nothing to mend: rerouting moves other wires too, so
# a round can leave new misses for the next.
set routed 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
    if {[eco_round $round] == 0} {
        break
    }
    set routed 1
}
if {!$routed} {
    detailed_route -check_only -output_drc $build/11_eco_drc.rpt -verbose 0
}
check_antennas -report_file $build/11_eco_antenna.rpt

extract
hold_flavours $eco_hold_target
puts "eco: after [llength [eco_cells]] cells in [expr {min($round, $eco_rounds)}] rounds"
report_scenes
set clocks [clock_misses $eco_clock_slew]
set ::held_slews {}
set signals [signal_misses $eco_signal_slew]
set holds [hold_misses 0]
set ports [unbuffered_ports]
set skews [port_skew_misses]
puts "eco: left [dict size $clocks] clock nets over $eco_clock_slew ps, [dict size $signals] signal nets over $eco_signal_slew ps, [dict size $::held_slews] held nets over $eco_signal_slew ps, [dict size $holds] ends under 0 ps hold, [dict size $ports] ports without a buffer, [dict size $skews] port registers over $eco_port_skew ps from their mean"
dict for {name means} $skews {
    puts "eco: left port register $name [format %.1f [get_property [get_pins $name] arrival_max_rise]] ps against a mean of [format %.1f [lindex $means 0]] ps"
}
dict for {net port} $ports {
    puts "eco: left port $port without a buffer"
}
dict for {net pins} $::held_slews {
    foreach pin $pins {
        puts "eco: left held net pin [get_full_name $pin] [format %.1f [pin_slew $pin]] ps"
    }
}
dict for {net pins} $clocks {
    foreach pin $pins {
        puts "eco: left clock pin [get_full_name $pin] [format %.1f [pin_slew $pin]] ps"
    }
}
dict for {net pins} $signals {
    foreach pin $pins {
        puts "eco: left signal pin [get_full_name $pin] [format %.1f [pin_slew $pin]] ps"
    }
}
dict for {name slack} $holds {
    puts "eco: left hold end $name [format %.1f $slack] ps"
}
save_checkpoint 11_eco
