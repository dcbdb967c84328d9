# Stage 6: timing-driven global placement and design repair

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] scan_enable.tcl]

load_checkpoint 5_power

set block [ord::get_db_block]

# Channels between facing macros may get a density cap, so that their
# collars and hold buffers fit without the wide buses through them congesting.
# At 0 the channels are left open.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set channels 0
foreach left $macros {
    if {[$left getOrient] ne "MY"} {
        continue
    }
    set left_box [$left getBBox]
    foreach right $macros {
        if {[$right getOrient] ne "R0"} {
            continue
        }
        set right_box [$right getBBox]
        set gap [microns [expr {[$right_box xMin] - [$left_box xMax]}]]
        set bottom [expr {max([$left_box yMin], [$right_box yMin])}]
        set top [expr {min([$left_box yMax], [$right_box yMax])}]
        if {$channel_max_density > 0 && $gap > 0 && $gap <= $pair_channel + 0.5 && $top > $bottom} {
            # inset past the row ends, where the end caps stand
            set inset [expr {$row_halo + 0.3}]
            create_blockage -region [list [expr {[microns [$left_box xMax]] + $inset}] [microns $bottom] \
                [expr {[microns [$right_box xMin]] - $inset}] [microns $top]] -max_density $channel_max_density
            incr channels
        }
    }
}
puts "placement: $channels macro channels capped at $channel_max_density%"

foreach region $plain_channels {
    create_blockage -region $region
}
# Channels with rows for repeaters: the placer must leave them empty, but
# the taps in them stand under a soft keep-out only, so they are made soft
# once the cells are placed.
set repeater_blockages {}
if {[info exists repeater_channels]} {
    foreach region $repeater_channels {
        lappend repeater_blockages [create_blockage -region $region]
    }
}

# Registers that face a port directly are kept in a region near their pins,
# since the port budget leaves them only a short wire.
proc port_registers {bterm} {
    set found {}
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "OUTPUT"} {
        for {set depth 0} {$depth < 16} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || [[$driver getMaster] isBlock]} {
                break
            }
            if {[[$driver getMaster] isSequential]} {
                lappend found $driver
                break
            }
            if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
    } else {
        set frontier [list $net]
        for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
            set next {}
            foreach net $frontier {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
                        continue
                    }
                    if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
                        lappend found $inst
                    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                        lappend next [[$inst findITerm Y] getNet]
                    }
                }
            }
            set frontier $next
        }
    }
    return $found
}

foreach {name patterns box} $port_register_regions {
    set members {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                foreach inst [port_registers $bterm] {
                    dict set members [$inst getName] $inst
                }
                break
            }
        }
    }
    set region [odb::dbRegion_create $block $name]
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    dict for {instance_name inst} $members {
        $group addInst $inst
    }
    puts "placement: [dict size $members] port registers in region $name"
}

# The scan enable gets a planned tree of its own once its loads are placed.
# Timed placement and repair would otherwise string its loads on one long
# chain, because the functional constraints hold the enable at 0 and no
# step sees its delay, so its net is kept out of their reach until then.
set scan_enable [find_scan_enable]
$scan_enable setDoNotTouch 1
global_placement -timing_driven -density $place_density
$scan_enable setDoNotTouch 0
foreach blockage $repeater_blockages {
    $blockage setSoft
}
build_enable_tree $scan_enable {*}$scan_enable_tree

# Every port gets its own buffer at the pin, so that the long wires behind
# it are repaired inside the level and the neighbour sees one small load.
estimate_parasitics -placement
buffer_ports

# Inputs held by case analysis in the functional mode are skipped by
# buffer_ports, but the scan enable switches in shift mode.
foreach port $case_ports {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {[llength [$net getITerms]] == 0} {
        continue
    }
    set box [$bterm getBBox]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name ${port}_buffer \
        -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    # repair would size it down, seeing no timing on a constant net
    foreach iterm [$net getITerms] {
        [$iterm getInst] setDoNotTouch 1
    }
}
# The scan enable is held by case analysis in the functional mode, and its
# root net must still be repaired.
repair_design -case_ports -max_wire_length $max_wire_length
puts "scan enable: [hold_enable_tree $scan_enable] tree buffers kept as built and repaired"

report_design_area
report_worst_slack -max
save_checkpoint 6_global_place
