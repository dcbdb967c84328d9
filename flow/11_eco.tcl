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
#   - register clock pins over eco_clock_slew at the slow corner get a clock
#     buffer at their centre, which drives them from their leaf net;
#   - standard cell inputs over eco_signal_slew at the slow corner get a
#     buffer halfway along their wire from the driver;
#   - a data input under eco_hold_target at a fast scene gets a delay buffer
#     in front of it, where setup leaves it at least eco_hold_setup_room in
#     every scene.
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
set eco_clock_cell BUFx4f_ASAP7_75t_R
set eco_signal_cell BUFx6f_ASAP7_75t_SL
set eco_hold_cell BUFx2_ASAP7_75t_R
set eco_rounds 4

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
        if {[is_held_net $pin]} {
            puts "eco: signal pin [get_full_name $pin] [format %.1f [pin_slew $pin]] ps left: its net is held as built"
            continue
        }
        set net [get_full_name [get_nets -of_objects $pin]]
        dict lappend misses $net $pin
    }
    return $misses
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

proc eco_cells {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match eco_* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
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
    global eco_clock_cell eco_signal_cell eco_hold_cell build
    set block [ord::get_db_block]
    extract
    puts "eco: round $round"
    report_scenes
    set clocks [clock_misses $eco_clock_slew]
    set signals [signal_misses $eco_signal_slew]
    set holds [hold_misses $eco_hold_target]
    puts "eco: round $round: [dict size $clocks] clock nets, [dict size $signals] signal nets, [dict size $holds] hold ends"
    set before [eco_cells]
    set touched {}
    global_route -start_incremental

    # clock pins: a buffer at the far sinks' centre, driving them
    dict for {net pins} $clocks {
        set sx 0
        set sy 0
        foreach pin $pins {
            lassign [pin_xy $pin] x y
            incr sx $x
            incr sy $y
            puts "eco: clock pin [get_full_name $pin] [format %.1f [pin_slew $pin]] ps"
        }
        set n [llength $pins]
        set at [list [microns [expr {$sx / $n}]] [microns [expr {$sy / $n}]]]
        set buffer [insert_buffer -buffer_cell $eco_clock_cell -load_pins $pins -location $at \
                        -buffer_name eco_clock -net_name eco_clock]
        set out [output_net $buffer]
        $out setSigType CLOCK
        lappend touched $net [$out getName]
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

    set added {}
    foreach name [eco_cells] {
        if {$name ni $before} {
            lappend added $name
        }
    }
    puts "eco: round $round: [llength $added] cells added"
    if {[llength $added] == 0} {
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
    return [llength $added]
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
puts "eco: after [llength [eco_cells]] cells in [expr {min($round, $eco_rounds)}] rounds"
report_scenes
set clocks [clock_misses $eco_clock_slew]
set signals [signal_misses $eco_signal_slew]
set holds [hold_misses 0]
puts "eco: left [dict size $clocks] clock nets over $eco_clock_slew ps, [dict size $signals] signal nets over $eco_signal_slew ps, [dict size $holds] ends under 0 ps hold"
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
