# Cell mix of a level's final database: hold buffers, SLVT share, utilization

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
source $::env(SETTINGS)
set_thread_count $::env(THREADS)
set checkpoint $build/12_final.odb
if {[info exists ::env(CHECK_DB)]} {
    set checkpoint $::env(CHECK_DB)
}
if {![file exists $checkpoint]} {
    puts "FAIL cells: no database $checkpoint"
    exit 1
}

# limits, as shares
set hold_buffer_limit 0.07
set slvt_limit 0.32

# The resizer names each buffer that hold repair inserts hold<N>. A later
# resize keeps the name, so the prefix finds them on every routed database.
set hold_buffer_pattern {^hold[0-9]+$}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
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

proc area {master} {
    return [expr {[$master getWidth] * [$master getHeight] / double($::units * $::units)}]
}

# count and area by kind
foreach name {logic taps fill macros hold slvt} {
    set count($name) 0
    set total($name) 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [area $master]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master isFiller]} {
        set kind fill
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
        set kind taps
    } else {
        set kind logic
        if {[regexp $hold_buffer_pattern [$inst getName]]} {
            incr count(hold)
            set total(hold) [expr {$total(hold) + $size}]
        }
        if {[string match *_SL [$master getName]]} {
            incr count(slvt)
            set total(slvt) [expr {$total(slvt) + $size}]
        }
    }
    incr count($kind)
    set total($kind) [expr {$total($kind) + $size}]
}
if {$count(logic) == 0} {
    puts "FAIL cells: no standard cells in $checkpoint"
    exit 1
}

# hold buffers, against the area of the standard cells without taps and fill
set hold_share [expr {$total(hold) / $total(logic)}]
puts [format "FIGURE hold_buffer_area_pct %.2f" [expr {100 * $hold_share}]]
result [expr {$hold_share < $hold_buffer_limit}] hold_buffers \
    [format "%d buffers, %.1f of %.1f um2 of cell area (%.2f%%), limit under %g%%" \
        $count(hold) $total(hold) $total(logic) [expr {100 * $hold_share}] [expr {100 * $hold_buffer_limit}]]

# SLVT, by count of the same cells
set slvt_share [expr {double($count(slvt)) / $count(logic)}]
puts [format "FIGURE slvt_cells_pct %.2f" [expr {100 * $slvt_share}]]
result [expr {$slvt_share <= $slvt_limit}] slvt \
    [format "%d of %d cells (%.2f%%, %.2f%% of their area), limit %g%%" \
        $count(slvt) $count(logic) [expr {100 * $slvt_share}] \
        [expr {100 * $total(slvt) / $total(logic)}] [expr {100 * $slvt_limit}]]

# utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($units * $units)}]
set utilization [expr {($total(logic) + $total(taps) + $total(macros)) / $core_area}]
puts [format "FIGURE utilization_pct %.2f" [expr {100 * $utilization}]]
set detail [format "%.2f%% (cells %.0f, taps %.0f, macros %.0f, core %.0f um2)" \
    [expr {100 * $utilization}] $total(logic) $total(taps) $total(macros) $core_area]
if {[info exists utilization_band]} {
    lassign $utilization_band low high
    result [expr {$utilization >= $low && $utilization <= $high}] utilization \
        [format "%s, band %.0f to %.0f%%" $detail [expr {100 * $low}] [expr {100 * $high}]]
} else {
    puts "INFO utilization: $detail, the settings give no band"
}

puts "cells: $faults faults in $checkpoint"
if {$faults > 0} {
    exit 1
}
