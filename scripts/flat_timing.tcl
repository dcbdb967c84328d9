# Flat timing across the hierarchy, one corner per session, exit 1 on a negative slack
#
# With FLAT_STEP=extract the session reads one level's database and writes its
# parasitics. Otherwise it reads the final netlists of all levels, links the
# top, reads each level's parasitics (a block's once for each copy, under its
# instance) and times every mode at the corner.

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
source $::env(SETTINGS)
set_thread_count $::env(THREADS)
set out $::env(CHECK_OUT)

# The rules file of the platform is the only one ASAP7 has, so both corners
# use the same extracted parasitics.
if {[info exists ::env(FLAT_STEP)] && $::env(FLAT_STEP) eq "extract"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $::env(SLOW_CELL_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
        read_liberty $lib
    }
    read_db $::env(FLAT_DB)
    source $::env(RC_TCL)
    set_wire_rc -clock -layer M5
    foreach {layer resistance} $upper_layer_resistance {
        set_layer_rc -layer $layer -resistance $resistance
    }

    # A level that has no detailed routes yet gets estimates from its placement.
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $::env(FLAT_SPEF)
    } else {
        puts "INFO parasitics of $design: no routed wires in $::env(FLAT_DB), estimated from the placement"
        estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
    }
    exit 0
}

set corner $::env(CHECK_CORNER)
if {$corner eq "slow"} {
    set libraries [concat $::env(SLOW_CELL_LIBS) $::env(MACRO_LIBS)]
} else {
    set libraries [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)]
}
foreach lib $libraries {
    read_liberty $lib
}

# netlists, blocks first, then the top
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $design

# every mode as a scene of this corner
foreach mode $::env(MODES) {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty $libraries
}

# Parasitics after the scenes, or only the first scene gets them, and before
# the constraints, which take the port budgets from the clock arrivals.
# FLAT_PARASITICS holds pairs of instance path (- for the top) and SPEF file.
foreach {path spef} $::env(FLAT_PARASITICS) {
    if {$path eq "-"} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}
report_parasitic_annotation -report_unannotated > $out/annotation_$corner.rpt

# a driver without parasitics fails the check unless its net has no load
set faults 0
set report [open $out/annotation_$corner.rpt]
set bare {}
foreach line [split [read $report] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $net]] > 1 || [get_ports -quiet -of_objects $net] ne ""} {
        lappend bare $name
    }
}
close $report
if {[llength $bare] > 0} {
    puts "FAIL parasitics: [llength $bare] drivers of nets without parasitics, such as [lrange $bare 0 4]"
    incr faults
} else {
    puts "PASS parasitics: every driver of a net is annotated"
}

set ::clock_tree_built 1
foreach mode $::env(MODES) {
    read_sdc -mode $mode [file join $::env(FLAT_SDC_DIR) $mode.sdc]
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# worst setup and hold of each scene
set summary [open $out/flat_timing_$corner.rpt w]
puts $summary "flat $design at the $corner corner, netlists: $::env(FLAT_NETLISTS)"
foreach scene [get_scenes *] {
    set name [get_name $scene]
    foreach side {max min} label {setup hold} {
        set worst ""
        set total 0.0
        set ends 0
        foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 100000 -unique_paths_to_endpoint] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr ends
            }
        }
        if {$worst eq ""} {
            set line "FAIL $label $name: no timed path"
            incr faults
        } else {
            puts [format "FIGURE flat_%s_%s_ps %.1f" $label $name $worst]
            set line [format "%s %s %s: worst %.1f ps, %d ends below zero, total %.1f ps" \
                [expr {$worst < 0 ? "FAIL" : "PASS"}] $label $name $worst $ends $total]
            if {$worst < 0} {
                incr faults
            }
        }
        puts $line
        puts $summary $line
    }
}
close $summary

foreach scene [get_scenes *] {
    report_checks -scenes $scene -path_delay max -digits 1 >> $out/flat_timing_$corner.rpt
    report_checks -scenes $scene -path_delay min -digits 1 >> $out/flat_timing_$corner.rpt
}

puts "flat timing: $faults faults at the $corner corner"
if {$faults > 0} {
    exit 1
}
