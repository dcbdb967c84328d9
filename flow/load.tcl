# Libraries, settings and checkpoints shared by every stage

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
source $::env(SETTINGS)

set_thread_count $::env(THREADS)

# Hold repair that pads only the ends that miss the hold margin, where a
# level's settings ask for it (hold_missed_only). Some repairs also pad ends
# that meet the margin, to keep slack in hand; the options that stop that
# belong to the tool, and come from the hook named by LAYOUT_HOOKS (tools/).
set hold_missed_only_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}
proc hold_repair_options {} {
    if {![info exists ::hold_missed_only] || !$::hold_missed_only} {
        return {}
    }
    if {[llength $::hold_missed_only_options] == 0} {
        error "hold_missed_only is set, and no hook gives the repair's options for it"
    }
    return $::hold_missed_only_options
}

proc load_libraries {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $::env(SLOW_CELL_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
        read_liberty $lib
    }
}

proc load_timing {} {
    read_sdc $::env(SDC)
    source $::env(RC_TCL)
    # clock nets are routed on M5 and above, not at the platform's average value
    set_wire_rc -clock -layer M5
    # the platform gives M8 and M9 no resistance, which stops grid analysis
    foreach {layer resistance} $::upper_layer_resistance {
        set_layer_rc -layer $layer -resistance $resistance
    }
    set_dont_use $::env(LAYOUT_DONT_USE)
}

# Every mode of the level as a timing scene at the slow corner, and at the
# fast corner too where its libraries are given, so that repairs see setup
# and hold of shift and capture paths, not only of the functional ones.
proc load_modes {} {
    set corners [list slow [concat $::env(SLOW_CELL_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)]]
    if {[info exists ::env(FAST_CELL_LIBS)] && $::env(FAST_CELL_LIBS) ne ""} {
        foreach lib [concat $::env(FAST_CELL_LIBS) $::env(FAST_BLOCK_LIBS)] {
            read_liberty $lib
        }
        lappend corners fast [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS) $::env(FAST_BLOCK_LIBS)]
    }
    # scenes first, so that the port budgets find every corner's arrivals
    foreach mode $::env(MODES) {
        set_mode $mode
        foreach {corner libs} $corners {
            define_scene ${mode}_$corner -mode $mode -liberty $libs
        }
    }
    set folder [file dirname $::env(SDC)]
    foreach mode $::env(MODES) {
        read_sdc -mode $mode $folder/$mode.sdc
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode [lindex $::env(MODES) 0]
    source $::env(RC_TCL)
    set_wire_rc -clock -layer M5
    foreach {layer resistance} $::upper_layer_resistance {
        set_layer_rc -layer $layer -resistance $resistance
    }
    set_dont_use $::env(LAYOUT_DONT_USE)
}

# The constraints count each port's budget from the register clocked
# nearest the clock's mean arrival, and pick that register when they are
# read. Read before the wires are estimated, they pick it by its arrival
# without wires: on the top of run 028 that register's arrival was 23 ps
# early against the one picked on extracted wires, and the stages repaired
# the input ports' hold against it (flow gate func setup -159.5 ps, on the
# same wires -182.9 ps with the constraints read afterwards; sign-off
# -186.9 ps). Each stage reads them again once its wires are estimated.
proc reload_modes {} {
    set folder [file dirname $::env(SDC)]
    foreach mode $::env(MODES) {
        set_mode $mode
        read_sdc -mode $mode $folder/$mode.sdc
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex $::env(MODES) 0]
}

proc load_checkpoint {name {timing single}} {
    load_libraries
    read_db $::build/$name.odb
    if {$timing eq "modes"} {
        load_modes
    } else {
        load_timing
    }
    set_routing_layers -signal $::signal_layers
}

# worst setup and hold slack of every scene, in ps
proc report_scenes {{channel stdout}} {
    foreach scene [get_scenes *] {
        set name [get_name $scene]
        set line "scene: [format %-14s $name]"
        foreach side {max min} label {setup hold} {
            set worst ""
            set total 0.0
            foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 100000 -unique_paths_to_endpoint] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                }
            }
            append line [format "  %s worst %8.1f ps tns %10.1f ps" $label $worst $total]
        }
        puts $channel $line
    }
}

proc save_checkpoint {name} {
    write_db $::build/$name.odb
}

proc microns {dbu} {
    return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Removes buffers and inverters that drive nothing, until none is left;
# returns how many went
proc remove_idle_buffers {} {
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
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $out
                incr removed
                set again 1
            }
        }
    }
    return $removed
}

# Repair moves cells along late paths, into the rows of the repeater
# channels too. Cells other than repeaters that reach into a channel go back
# to the spine's edge before legalization; returns how many moved. An
# inverter is a repeater only if the repairs or the tree builder made it: on
# the top of run 028 a synthesized inverter of the AXI front end's logic
# stood 266 um out in the west channel, and the path from axi_arvalid ran
# out to it and back (capture setup -164.4 ps in sign-off).
proc is_channel_cell {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|TIE|TAPCELL|FILLER)} $master]} {
        return 1
    }
    return [expr {[regexp {^INV} $master] && ![regexp {^(_\d+_|remap)} [$inst getName]]}]
}

proc evict_channel_logic {} {
    if {![info exists ::repeater_channels]} {
        return 0
    }
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed] || [is_channel_cell $inst]} {
            continue
        }
        set box [$inst getBBox]
        set y [$box yMin]
        foreach region $::repeater_channels {
            lassign $region x0 y0 x1 y1
            if {[$box xMax] > [dbu $x0] && [$box xMin] < [dbu $x1] && [$box yMax] > [dbu $y0] && [$box yMin] < [dbu $y1]} {
                if {[dbu $x1] <= [dbu $::spine_left]} {
                    set x [dbu [expr {$::spine_left + 0.5}]]
                } else {
                    set x [expr {[dbu [expr {$::spine_right - 0.5}]] - [$master getWidth]}]
                }
                $inst setLocation $x $y
                incr moved
                break
            }
        }
    }
    return $moved
}

# The scan enable tree's buffers are placed among their loads when the tree
# is built, and are kept as built. Logic that leaves a channel leaves their
# buffers behind: in run 016 a leaf stayed 190 um west of the 24 AXI front
# registers that it drives, and their enable pins saw 930 ps of slew. Each
# buffer, leaves first, goes back to the load nearest the centre of its
# loads when it stands further than the limit (um) from that centre.
proc follow_scan_enable_loads {limit} {
    set block [ord::get_db_block]
    set moved 0
    for {set level 0} {1} {incr level} {
        set buffers {}
        foreach inst [$block getInsts] {
            if {[regexp "^scan_enable_l${level}_\\d+\$" [$inst getName]]} {
                lappend buffers $inst
            }
        }
        if {[llength $buffers] == 0} {
            break
        }
        foreach inst $buffers {
            set out [$inst findITerm Y]
            set points {}
            foreach iterm [[$out getNet] getITerms] {
                if {$iterm eq $out} {
                    continue
                }
                set box [$iterm getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
            if {[llength $points] == 0} {
                continue
            }
            set cx [expr {round([::tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / double([llength $points]))}]
            set cy [expr {round([::tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / double([llength $points]))}]
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {abs($x - $cx) + abs($y - $cy) <= [dbu $limit]} {
                continue
            }
            set best ""
            foreach p $points {
                set distance [expr {abs([lindex $p 0] - $cx) + abs([lindex $p 1] - $cy)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set place $p
                }
            }
            set master [$inst getMaster]
            $inst setLocation [expr {[lindex $place 0] - [$master getWidth] / 2}] [expr {[lindex $place 1] - [$master getHeight] / 2}]
            incr moved
        }
    }
    return $moved
}

# Legalization that keeps the repeater channels to repeaters: a second round
# takes out the few cells that the first put back into them
proc legalize_outside_channels {} {
    set moved [evict_channel_logic]
    if {$moved > 0} {
        puts "channels: [follow_scan_enable_loads 30] scan enable buffers moved to their loads"
    }
    detailed_placement
    set again [evict_channel_logic]
    if {$again > 0} {
        detailed_placement
    }
    puts "channels: $moved cells moved back to the spine, then $again"
}
