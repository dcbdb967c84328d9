# Libraries, settings and checkpoints shared by every stage

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
source $::env(SETTINGS)

set_thread_count $::env(THREADS)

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
# to the spine's edge before legalization; returns how many moved.
proc evict_channel_logic {} {
    if {![info exists ::repeater_channels]} {
        return 0
    }
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed] || [regexp {^(BUF|INV|TIE|TAPCELL|FILLER)} [$master getName]]} {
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

# Legalization that keeps the repeater channels to repeaters: a second round
# takes out the few cells that the first put back into them
proc legalize_outside_channels {} {
    set moved [evict_channel_logic]
    detailed_placement
    set again [evict_channel_logic]
    if {$again > 0} {
        detailed_placement
    }
    puts "channels: $moved cells moved back to the spine, then $again"
}
