# Stage 5: power grid

source [file join [file dirname [info script]] load.tcl]

load_checkpoint 4_pins

proc strap {grid layer settings} {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $settings width] \
        -spacing [dict get $settings spacing] -pitch [dict get $settings pitch] \
        -offset [dict get $settings offset] {*}[dict get $settings options]
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell rails and core straps
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer settings} $core_straps {
    strap core $layer $settings
}
foreach {lower upper pitch} $core_connects {
    if {$pitch eq ""} {
        add_pdn_connect -grid core -layers [list $lower $upper]
    } else {
        add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $pitch
    }
}

# macros join the straps above their supply pins
foreach {grid cells connects} $macro_grids {
    define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $cells \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    foreach {lower upper pitch} $connects {
        if {$pitch eq ""} {
            add_pdn_connect -grid $grid -layers [list $lower $upper]
        } else {
            add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch $pitch
        }
    }
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Bump sites for the grid's feed points: each column stands on an M9 strap,
# and each of its bumps where an M8 strap of the same net crosses it, so that
# the current goes down without first running along M9 to the next via
if {[info exists bump_pitch]} {
    set block [ord::get_db_block]
    set straps {M8 {} M9 {}}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ni {M8 M9}} {
                    continue
                }
                if {[$layer getName] eq "M9"} {
                    dict lappend straps M9 [list $net_name [microns [$box xMin]] [microns [$box xMax]]]
                } else {
                    dict lappend straps M8 [list $net_name [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]]
                }
            }
        }
    }
    set lowest_strap ""
    foreach strap [dict get $straps M8] {
        set y [lindex $strap 1]
        if {$lowest_strap eq "" || $y < $lowest_strap} {
            set lowest_strap $y
        }
    }
    set sites [open $build/bumps.txt w]
    puts $sites "# net layer x y (um)"
    set die [$block getDieArea]
    for {set x $bump_origin} {$x < [microns [$die xMax]]} {set x [expr {$x + $bump_pitch}]} {
        set net ""
        foreach strap [dict get $straps M9] {
            lassign $strap strap_net low high
            if {$x >= $low && $x <= $high} {
                set net $strap_net
            }
        }
        if {$net eq ""} {
            continue
        }
        # bump rows lie every half bump pitch from the lowest M8 strap
        set rows {}
        foreach strap [dict get $straps M8] {
            lassign $strap strap_net y
            set phase [expr {fmod($y - $lowest_strap + 0.25 * $bump_pitch, 0.5 * $bump_pitch) - 0.25 * $bump_pitch}]
            if {$strap_net eq $net && abs($phase) < 0.01 && $y ni $rows} {
                lappend rows $y
            }
        }
        foreach y [lsort -real $rows] {
            puts $sites "$net M9 $x $y"
        }
    }
    close $sites
}

save_checkpoint 5_power
