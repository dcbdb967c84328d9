# Floorplan and scan check of a placed level against its settings, exit 1 on a fault

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
source $::env(SETTINGS)
source [file join [file dirname [info script]] .. flow scan.tcl]
set checkpoint $build/8_detail_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set checkpoint $::env(CHECK_DB)
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_db $checkpoint

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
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

proc um {dbu} {
    return [expr {$dbu / double($::units)}]
}

proc layer_level {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} {
        error "unknown layer $name"
    }
    return [$layer getRoutingLevel]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# outline
set width [um [$die dx]]
set height [um [$die dy]]
result [expr {abs($width - $die_width) < 0.5 && abs($height - $die_height) < 0.5}] outline \
    [format "%.2f x %.2f um, settings %.2f x %.2f" $width $height $die_width $die_height]

# utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set detail [format "%.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area]
if {[info exists utilization_band]} {
    lassign $utilization_band low high
    result [expr {$utilization >= $low && $utilization <= $high}] utilization \
        [format "%s, band %.0f to %.0f%%" $detail [expr {100 * $low}] [expr {100 * $high}]]
} else {
    puts "INFO utilization: $detail"
}

# macros: placed, inside the core, never turned by 90 degrees, no overlaps
set bad {}
foreach inst $macros {
    set orient [$inst getOrient]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || $orient ni {R0 MY MX R180}
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "[$inst getName] $orient"
    }
}
result [expr {[llength $bad] == 0}] macro_orientation \
    "[llength $macros] macros, [llength $bad] unplaced, outside the core or turned: [lrange $bad 0 4]"

set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            incr overlaps
        }
    }
}
result [expr {$overlaps == 0}] macro_overlap "$overlaps overlapping macro pairs"

# data macros: each group's two halves face each other, MY west of R0,
# across one channel
if {[dict exists $macro_roles data]} {
    set pattern [dict get $macro_roles data]
    set halves {}
    foreach inst $macros {
        if {[regexp $pattern [$inst getName] -> subbank group half]} {
            dict set halves "$subbank $group" $half $inst
        }
    }
    set bad {}
    dict for {key pair} $halves {
        if {[dict size $pair] != 2} {
            lappend bad "$key: [dict size $pair] halves"
            continue
        }
        set first [dict get $pair 0]
        set second [dict get $pair 1]
        if {[$first getOrient] eq "R0"} {
            lassign [list $second $first] first second
        }
        set left [$first getBBox]
        set right [$second getBBox]
        set gap [um [expr {[$right xMin] - [$left xMax]}]]
        if {[$first getOrient] ne "MY" || [$second getOrient] ne "R0"
            || abs($gap - $pair_channel) > 0.5 || [$left yMin] != [$right yMin]} {
            lappend bad [format "%s: %s %s gap %.2f" $key [$first getOrient] [$second getOrient] $gap]
        }
    }
    result [expr {[llength $bad] == 0 && [dict size $halves] > 0}] macro_pairs \
        "[dict size $halves] data pairs, faults: [lrange $bad 0 4]"
}

# keep-outs: no cell within the row halo of a macro, and in a plain channel
# only repeaters, taps, fill and the tie cells of constant ports
set keep_outs {}
foreach inst $macros {
    set box [$inst getBBox]
    set margin [expr {round(($row_halo - 0.01) * $units)}]
    lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set channels {}
set channel_regions $plain_channels
if {[info exists repeater_channels]} {
    set channel_regions [concat $channel_regions $repeater_channels]
}
foreach region $channel_regions {
    lassign $region x0 y0 x1 y1
    lappend channels [list [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
        [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
}
proc overlaps {box zones} {
    foreach zone $zones {
        lassign $zone x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return 1
        }
    }
    return 0
}
set intruders {}
foreach inst $cells {
    set box [$inst getBBox]
    set repeater [regexp {^(BUF|INV|CKINV|HB|TIE|TAPCELL|FILLER)} [[$inst getMaster] getName]]
    if {[overlaps $box $keep_outs] || (!$repeater && [overlaps $box $channels])} {
        lappend intruders [$inst getName]
    }
}
set keep_outs [concat $keep_outs $channels]
result [expr {[llength $intruders] == 0}] keep_outs \
    "[llength $keep_outs] zones, [llength $intruders] cells inside: [lrange $intruders 0 4]"

# routing layers: the settings and every pin stay at or below the limit
set limit_file signoff/$design.limits.toml
set limit_layer ""
if {[file exists $limit_file]} {
    set stream [open $limit_file]
    set text [read $stream]
    close $stream
    regexp -line {^top_layer\s*=\s*"(\w+)"} $text -> limit_layer
}
if {$limit_layer eq ""} {
    result 0 routing_layers "no top_layer in $limit_file"
} else {
    set highest [lindex [split $signal_layers -] end]
    result [expr {$highest eq $top_routing_layer
        && [layer_level $top_routing_layer] <= [layer_level $limit_layer]}] routing_layers \
        "signal layers $signal_layers, top $top_routing_layer, limit $limit_layer"
}

# pins: each on the edge and layer of its group
set edge_of {}
set stretch_of {}
foreach {edge begin end groups} $pin_edges {
    foreach group $groups {
        dict set edge_of $group $edge
        dict set stretch_of $group [list $begin $end]
    }
}
set allowed_layers [concat $pin_layers_horizontal $pin_layers_vertical]
set bad {}
set pins 0
set highest_pin ""
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    incr pins
    set group ""
    foreach {candidate patterns} $pin_groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set group $candidate
                break
            }
        }
        if {$group ne ""} {
            break
        }
    }
    set pin [lindex [$bterm getBPins] 0]
    if {$group eq "" || $pin eq ""} {
        lappend bad "$name: no group or no pin"
        continue
    }
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$highest_pin eq "" || [layer_level $layer] > [layer_level $highest_pin]} {
        set highest_pin $layer
    }
    switch [dict get $edge_of $group] {
        left   { set on_edge [expr {[$box xMin] == [$die xMin]}] ; set along [um [$box yMin]] }
        right  { set on_edge [expr {[$box xMax] == [$die xMax]}] ; set along [um [$box yMin]] }
        bottom { set on_edge [expr {[$box yMin] == [$die yMin]}] ; set along [um [$box xMin]] }
        top    { set on_edge [expr {[$box yMax] == [$die yMax]}] ; set along [um [$box xMin]] }
    }
    lassign [dict get $stretch_of $group] begin end
    if {!$on_edge || $layer ni $allowed_layers || $along < $begin - 1 || $along > $end + 1} {
        lappend bad "$name $layer"
    }
}
result [expr {[llength $bad] == 0}] pins \
    "$pins pins, [llength $bad] off their edge, stretch or layers: [lrange $bad 0 4]"
if {$highest_pin ne ""} {
    result [expr {[layer_level $highest_pin] <= [layer_level $top_routing_layer]}] pin_layers \
        "highest pin layer $highest_pin, top routing layer $top_routing_layer"
}

# scan chains: each scan input, lockup latch input and scan output is traced
# back through repair buffers to what drives it, and the chains are then
# followed from the scan input ports
proc scan_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return port:[$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            return inst:[$inst getName]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

set next_of {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        set pin SI
    } elseif {[string match DLL* $master]} {
        set pin D
    } else {
        continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
        dict set next_of [scan_source $net] inst:[$inst getName]
    }
}
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        dict set next_of [scan_source [$bterm getNet]] port:[$bterm getName]
    }
}

set chains 0
set longest 0
set bad {}
set lengths {}
set crossings {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set node port:[$bterm getName]
    if {![dict exists $next_of $node]} {
        continue
    }
    set length 0
    set end ""
    set last $node
    set root ""
    set latched 0
    for {set steps 0} {$steps < 5000 && [dict exists $next_of $node]} {incr steps} {
        set node [dict get $next_of $node]
        if {[string match port:* $node]} {
            set end [string range $node 5 end]
            break
        }
        set inst [$block findInst [string range $node 5 end]]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            incr length
            # a change of clock tree along a chain needs a lockup latch
            set flop_root [clock_root $inst]
            if {$root ne "" && $flop_root ne $root && !$latched} {
                lappend crossings "[$inst getName] ($root to $flop_root)"
            }
            set root $flop_root
            set latched 0
        } else {
            set latched 1
        }
        set last [$inst getName]
    }
    incr chains
    lappend lengths $length
    if {$length > $longest} {
        set longest $length
    }
    if {$end ne "scan_out\[$index\]" || $length > $max_chain_length || $length == 0
        || [string match $sync_first_stage $last]} {
        lappend bad "scan_in\[$index\]: $length flops to '$end' after $last"
    }
}
result [expr {[llength $crossings] == 0}] scan_lockups \
    "[llength $crossings] clock tree changes without a lockup latch: [lrange $crossings 0 4]"
result [expr {$chains == $scan_chains}] scan_chain_count "$chains chains, settings $scan_chains"
result [expr {[llength $bad] == 0}] scan_chain_length \
    "longest $longest flops, limit $max_chain_length, lengths [lsort -integer $lengths], faults: [lrange $bad 0 4]"

# no plain flop without a scan twin remains
set plain {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
result [expr {[llength $plain] == 0}] scan_flops "[llength $plain] plain flops: [lrange $plain 0 4]"

puts "$design: $faults faults"
exit [expr {$faults > 0}]
