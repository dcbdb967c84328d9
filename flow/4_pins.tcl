# Stage 4: pins by query, grouped by interface along their edges

source [file join [file dirname [info script]] load.tcl]

load_checkpoint 3_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]

# Every signal port must fall in exactly one group.
set all_ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    lappend all_ports [$bterm getName]
}
set placed {}
set group_ports {}
foreach {group patterns} $pin_groups {
    set members {}
    foreach port $all_ports {
        if {[dict exists $placed $port]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                lappend members $port
                dict set placed $port $group
                break
            }
        }
    }
    dict set group_ports $group [lsort -dictionary $members]
}
set left_over {}
foreach port $all_ports {
    if {![dict exists $placed $port]} {
        lappend left_over $port
    }
}
if {[llength $left_over] > 0} {
    error "ports in no pin group: [lrange $left_over 0 9]"
}

# Spread pins stand evenly over the whole stretch in group order, alternating
# between the edge's layers. Otherwise each group gets a stretch of its edge
# in proportion to its pin count, plus a few places so that small groups are
# not squeezed, in the order of the settings (north to south, or west to east).
foreach {edge begin end groups} $pin_edges {
    if {$edge in {left right}} {
        set edge_layers $pin_layers_horizontal
    } else {
        set edge_layers $pin_layers_vertical
    }

    if {$pin_spread} {
        set ports {}
        foreach group $groups {
            puts "pins: $group [llength [dict get $group_ports $group]] spread on $edge"
            lappend ports {*}[dict get $group_ports $group]
        }
        set step [expr {($end - $begin) / ([llength $ports] - 1)}]
        puts [format "pins: %d on %s %.3f-%.3f, one every %.3f um" [llength $ports] $edge $begin $end $step]
        set index 0
        foreach port $ports {
            set layer [lindex $edge_layers [expr {$index % [llength $edge_layers]}]]
            switch $edge {
                left   { set location [list 0 [expr {$end - $index * $step}]] }
                right  { set location [list $die_right [expr {$end - $index * $step}]] }
                bottom { set location [list [expr {$begin + $index * $step}] 0] }
                top    { set location [list [expr {$begin + $index * $step}] $die_top] }
            }
            place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
            incr index
        }
        continue
    }

    set total 0
    foreach group $groups {
        incr total [expr {[llength [dict get $group_ports $group]] + 16}]
    }
    set position $begin
    foreach group $groups {
        set count [llength [dict get $group_ports $group]]
        set length [expr {($end - $begin) * double($count + 16) / $total}]
        if {$edge in {left right}} {
            # north first: the stretch runs down from the upper end
            set upper [expr {$end - ($position - $begin)}]
            set lower [expr {$upper - $length}]
            set region [format "%s:%.3f-%.3f" $edge $lower $upper]
        } else {
            set region [format "%s:%.3f-%.3f" $edge $position [expr {$position + $length}]]
        }
        set position [expr {$position + $length}]
        puts "pins: $group $count on $region"
        set_io_pin_constraint -pin_names [dict get $group_ports $group] -region $region
    }
}

foreach {port layer x y} $fixed_pins {
    place_pin -pin_name $port -layer $layer -location [list $x $y]
}

if {!$pin_spread} {
    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
        -min_distance 2 -min_distance_in_tracks
}

save_checkpoint 4_pins
