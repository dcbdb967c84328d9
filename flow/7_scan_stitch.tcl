# Stage 7: scan chains stitched by location

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_checkpoint 6_global_place

set block [ord::get_db_block]
set db [ord::get_db]

proc center {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan port $name not found"
    }
    return [$bterm getNet]
}

# Chain flops are the scan flops whose scan input is still open; the ones
# outside the chains had it tied in the swap stage.
set members {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [[$inst findITerm SI] getNet] eq "NULL"} {
        dict lappend members [clock_root $inst] $inst
    }
}
dict for {root flops} $members {
    puts "scan: [llength $flops] flops on $root"
    if {[lsearch -exact $chain_roots $root] < 0} {
        error "flops on clock $root belong to no scan group"
    }
}

# Chain ports: input bits that drive nothing and output bits held by a tie
# cell are the ones that this level stitches.
set chain_ports {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set net [$bterm getNet]
    if {[llength [$net getITerms]] > 0} {
        continue
    }
    set out_name "scan_out\[$index\]"
    set out_net [port_net $out_name]
    set tie ""
    foreach iterm [$out_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            set tie [$iterm getInst]
        }
    }
    if {$tie eq ""} {
        continue
    }
    lappend chain_ports [list $index [microns [[$bterm getBBox] yMin]] $tie]
}
set chain_ports [lsort -real -index 1 $chain_ports]
if {[llength $chain_ports] != $scan_chains} {
    error "[llength $chain_ports] free scan port pairs, $scan_chains chains planned"
}

# Orders flops in a U through a horizontal band: out from the port edge in
# its upper half and back in its lower half, so each chain starts and ends
# near its ports.
proc band_order {flops} {
    set placed {}
    foreach inst $flops {
        lappend placed [list $inst {*}[center $inst]]
    }
    set placed [lsort -real -index 2 $placed]
    set half [expr {[llength $placed] / 2}]
    set lower [lrange $placed 0 [expr {$half - 1}]]
    set upper [lrange $placed $half end]
    if {$::scan_port_edge eq "right"} {
        set out [lsort -real -decreasing -index 1 $upper]
        set back [lsort -real -index 1 $lower]
    } else {
        set out [lsort -real -index 1 $upper]
        set back [lsort -real -decreasing -index 1 $lower]
    }
    set ordered {}
    foreach entry [concat $out $back] {
        lappend ordered [lindex $entry 0]
    }
    return $ordered
}

# Flops of the main clock go into bands by height; the flops of a second
# clock of the group (the AXI tree at the top) close the last chain behind
# a lockup latch.
set main_root [lindex $chain_roots 0]
set main_flops {}
foreach inst [dict get $members $main_root] {
    lappend main_flops [list $inst [lindex [center $inst] 1]]
}
set main_flops [lsort -real -index 1 $main_flops]
set other_flops {}
foreach root [lrange $chain_roots 1 end] {
    if {[dict exists $members $root]} {
        set other_flops [concat $other_flops [dict get $members $root]]
    }
}
set total [expr {[llength $main_flops] + [llength $other_flops]}]
set chain_count [llength $chain_ports]
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend sizes [expr {($total * ($chain + 1)) / $chain_count - ($total * $chain) / $chain_count}]
}
set last_main [expr {[lindex $sizes end] - [llength $other_flops]}]
if {$last_main < 0} {
    error "the second clock's [llength $other_flops] flops do not fit one chain"
}
lset sizes end $last_main

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set start 0
set report [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $chain_ports $chain] index y tie
    set count [lindex $sizes $chain]
    set band {}
    foreach entry [lrange $main_flops $start [expr {$start + $count - 1}]] {
        lappend band [lindex $entry 0]
    }
    incr start $count
    set order [band_order $band]
    set lockup_at -1
    if {$chain == $chain_count - 1 && [llength $other_flops] > 0} {
        set lockup_at [llength $order]
        set order [concat $order [band_order $other_flops]]
    }

    # a chain must not end on a synchronizer's first stage
    if {[string match $sync_first_stage [[lindex $order end] getName]]} {
        set first_allowed [expr {max($lockup_at, 0)}]
        for {set k [expr {[llength $order] - 2}]} {$k >= $first_allowed} {incr k -1} {
            if {![string match $sync_first_stage [[lindex $order $k] getName]]} {
                break
            }
        }
        if {$k < $first_allowed} {
            error "chain $index can only end on a synchronizer's first stage"
        }
        set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]
    }

    set previous [port_net "scan_in\[$index\]"]
    set position 0
    foreach inst $order {
        if {$position == $lockup_at} {
            # lockup latch, open while the launching clock is low
            set launch [lindex $order [expr {$position - 1}]]
            set latch [odb::dbInst_create $block $latch_master scan_lockup_$index]
            set latch_net [odb::dbNet_create $block scan_lockup_${index}_q]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm Q] connect $latch_net
            $latch setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
            $latch setPlacementStatus PLACED
            set previous $latch_net
        }
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
            [$inst findITerm QN] connect $previous
        }
        incr position
    }

    # the tie cell on the scan output gives way to a buffer from the chain
    set out_net [$tie findITerm L]
    set out_net [$out_net getNet]
    odb::dbInst_destroy $tie
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set end_box [[lindex $order end] getBBox]
    $buffer setLocation [$end_box xMin] [$end_box yMin]
    $buffer setPlacementStatus PLACED

    puts $report "chain $index scan_in\[$index\] scan_out\[$index\] [llength $order] flops"
    foreach inst $order {
        puts $report "  [$inst getName]"
    }
    puts "scan: chain $index, [llength $order] flops"
    if {[llength $order] > $max_chain_length} {
        puts "scan: chain $index is over $max_chain_length flops"
    }
}
close $report

save_checkpoint 7_scan_stitch
