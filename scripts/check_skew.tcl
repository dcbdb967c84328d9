# Clock skew of a routed level in one mode at one corner, exit 1 over the limit

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
source $::env(SETTINGS)
set_thread_count $::env(THREADS)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set out $::env(CHECK_OUT)
set checkpoint $build/12_final.odb
if {[info exists ::env(CHECK_DB)]} {
    set checkpoint $::env(CHECK_DB)
}
if {![file exists $checkpoint]} {
    puts "FAIL skew: no database $checkpoint"
    exit 1
}

# largest spread of clock arrivals at the registers of one clock, in ps
set skew_limit 120

# clocks measured in each mode
set measured_clocks {func {core_clk} shift {shift_clk*}}

# libraries of the one corner
if {$corner eq "slow"} {
    set libraries [concat $::env(SLOW_CELL_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)]
} else {
    set libraries [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS) $::env(FAST_BLOCK_LIBS)]
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
foreach lib $libraries {
    read_liberty $lib
}
read_db $checkpoint

set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(SDC)] $mode.sdc]
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
set_wire_rc -clock -layer M5
foreach {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set faults 0
proc result {ok name detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::faults
    }
}

# Late rising arrival at each clock pin. Every pin carries the same late
# derate, so the spread is the tree's own, scaled by the derate.
proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# hardened blocks and their clock pins; SRAMs are no registers here
set block_pins {}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    dict set macros [$inst getName] 1
    if {[$master getName] in $::env(BLACKBOX)} {
        lappend block_pins [get_pins [$inst getName]/clk]
    }
}

# the bank's insertion from its clock pin, measured by its own run of this
# script in the same mode and corner
if {[llength $block_pins] > 0} {
    set block_result $::env(BLOCK_SKEW)
    if {![file exists $block_result]} {
        puts "FAIL skew: no result of the block's own run ($block_result)"
        exit 1
    }
    source $block_result
}

set results [open $out/skew_${mode}_$corner.tcl w]
set clocks {}
foreach pattern [dict get $measured_clocks $mode] {
    foreach clock [get_clocks -quiet $pattern] {
        lappend clocks $clock
    }
}
if {[llength $clocks] == 0} {
    puts "FAIL skew: no clock of [dict get $measured_clocks $mode] in mode $mode"
    exit 1
}

foreach clock $clocks {
    set name [get_name $clock]

    # own registers
    set pins {}
    set sram_times {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[dict exists $macros [get_full_name [get_property $pin instance]]]} {
            lappend sram_times [arrival $pin]
        } else {
            lappend pins $pin
        }
    }
    if {[llength $sram_times] > 0} {
        set sram_times [lsort -real $sram_times]
        puts [format "INFO %s: %d SRAM clock pins from %.1f to %.1f ps, not counted" \
            $name [llength $sram_times] [lindex $sram_times 0] [lindex $sram_times end]]
    }
    set earliest ""
    set latest ""
    foreach pin $pins {
        set time [arrival $pin]
        if {$earliest eq "" || $time < [lindex $earliest 0]} {
            set earliest [list $time [get_full_name $pin]]
        }
        if {$latest eq "" || $time > [lindex $latest 0]} {
            set latest [list $time [get_full_name $pin]]
        }
    }

    # insertion from the clock's source port, for the level above
    if {[llength $pins] > 0} {
        set source [lindex [get_property $clock sources] 0]
        set start [arrival $source]
        puts $results [format "set insertion(%s) {%.1f %.1f}" $mode \
            [expr {[lindex $earliest 0] - $start}] [expr {[lindex $latest 0] - $start}]]
        set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
        puts [format "FIGURE skew_%s_%s_%s_ps %.1f" $design $name $corner $spread]
        result [expr {$spread <= $skew_limit}] "skew $name" \
            [format "%d registers from %.1f ps (%s) to %.1f ps (%s), spread %.1f ps, limit %d ps" \
                [llength $pins] {*}$earliest {*}$latest $spread $skew_limit]
    }

    # across the hierarchy: the arrival at each bank pin plus the bank's own
    # earliest and latest insertion
    set banks 0
    foreach pin $block_pins {
        set names {}
        foreach pin_clock [get_property $pin clocks] {
            lappend names [get_name $pin_clock]
        }
        if {$name ni $names} {
            continue
        }
        incr banks
        lassign $insertion($mode) first last
        set time [arrival $pin]
        set bank [get_full_name $pin]
        puts [format "INFO %s: %s at %.1f ps, its registers %.1f to %.1f ps" \
            $name $bank $time [expr {$time + $first}] [expr {$time + $last}]]
        if {$earliest eq "" || $time + $first < [lindex $earliest 0]} {
            set earliest [list [expr {$time + $first}] "registers behind $bank"]
        }
        if {$latest eq "" || $time + $last > [lindex $latest 0]} {
            set latest [list [expr {$time + $last}] "registers behind $bank"]
        }
    }
    if {$banks > 0} {
        set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
        puts [format "FIGURE skew_hierarchy_%s_%s_ps %.1f" $name $corner $spread]
        result [expr {$spread <= $skew_limit}] "skew $name across the hierarchy" \
            [format "%d registers and %d banks from %.1f ps (%s) to %.1f ps (%s), spread %.1f ps, limit %d ps" \
                [llength $pins] $banks {*}$earliest {*}$latest $spread $skew_limit]
    }
    if {[llength $pins] == 0 && $banks == 0} {
        result 0 "skew $name" "no register clock pin and no bank on this clock"
    }
}
close $results

# the timer's own figure, which pairs only registers that a path joins
report_clock_skew -digits 1 > $out/clock_skew_${mode}_$corner.rpt
set report [open $out/clock_skew_${mode}_$corner.rpt]
set name ""
foreach line [split [read $report] \n] {
    if {[regexp {^Clock (\S+)} $line -> name]} {
        continue
    }
    if {[regexp {^\s*(-?[0-9.]+) setup skew} $line -> value]} {
        puts [format "INFO report_clock_skew %s %s: %s ps" $name $corner $value]
    }
}
close $report

puts "skew: $faults faults in mode $mode at the $corner corner"
if {$faults > 0} {
    exit 1
}
