# Clock tracing, scan cells and chain order for the scan stages

# Scan twin of a plain flop master, or empty if it has none
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
        return SDFHx${size}_ASAP7_75t_$vt
    }
    if {[regexp {^DFFLQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
        return SDFLx${size}_ASAP7_75t_$vt
    }
    return ""
}

proc is_flop {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    return [expr {[$master isSequential] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm QN] ne "NULL"}]
}

proc is_scan_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

# Walks a clock pin back through buffers, inverters and clock gates to the
# first cell that the settings name as a clock root, or to a port.
proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        foreach bterm [$net getBTerms] {
            return port:[$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return none
        }
        set cell [$driver getInst]
        foreach {root pattern} $::clock_roots {
            if {[string match $pattern [$cell getName]]} {
                return $root
            }
        }
        set master_name [[$cell getMaster] getName]
        if {[string match ICG* $master_name]} {
            set iterm [$cell findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
            set iterm [$cell findITerm A]
        } else {
            return cell:[$cell getName]
        }
    }
    return none
}

# The scan enable is a port's net, or the net on a named pin
proc find_scan_enable {} {
    set block [ord::get_db_block]
    if {[info exists ::scan_enable_pin]} {
        lassign $::scan_enable_pin owner pin
        set net [[[$block findInst $owner] findITerm $pin] getNet]
    } else {
        set net [$block findNet $::scan_enable_net]
    }
    if {$net eq "NULL"} {
        error "scan enable net not found"
    }
    return $net
}

# Next member of a chain behind a net: a scan input, a lockup latch or the
# chain's output buffer, also behind the buffers and inverter pairs that
# repair put on the way. Returns {iterm kind}, or {} at a dead end.
proc chain_successor {net {depth 0}} {
    if {$depth > 16} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            return [list $iterm flop]
        }
        if {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
            return [list $iterm lockup]
        }
        if {[string match scan_out_buffer_* [$inst getName]]} {
            return [list $iterm out]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            set found [chain_successor [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return {}
}

# Nets of the clock tree from its root down to a register's leaf net, through
# buffers and inverters; the answer is kept for every net on the way.
proc clock_path_nets {net} {
    if {[info exists ::tree_paths($net)]} {
        return $::tree_paths($net)
    }
    set path [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set path [concat [clock_path_nets [[$inst findITerm A] getNet]] [list $net]]
            }
        }
    }
    set ::tree_paths($net) $path
    return $path
}

proc compare_tree_keys {a b} {
    foreach x [lindex $a 0] y [lindex $b 0] {
        if {$x eq "" || $y eq ""} {
            break
        }
        if {$x != $y} {
            return [expr {$x < $y ? -1 : 1}]
        }
    }
    return [expr {[lindex $a 1] - [lindex $b 1]}]
}

# True if a net reaches only ports, through buffers and inverters
proc drives_only_ports {net {depth 0}} {
    if {$depth > 16} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return 0
        }
        if {![drives_only_ports [[$inst findITerm Y] getNet] [expr {$depth + 1}]]} {
            return 0
        }
    }
    return 1
}

# Orders the flops of each chain by the leaf of the clock tree that clocks
# them, leaves in the order in which the chain first meets them. Neighbours
# then share all of their clock path but the last wire, so the timer's
# derates cost the shift paths almost no hold time. Chains with a lockup
# latch keep their order. Returns the number of chains reordered.
proc restitch_by_leaf {} {
    set block [ord::get_db_block]
    set reordered 0
    set kept_ends 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
            continue
        }
        set in_net [$bterm getNet]
        set flops {}
        set net $in_net
        set end ""
        while 1 {
            lassign [chain_successor $net] iterm kind
            if {$kind ne "flop"} {
                set end $kind
                break
            }
            lappend flops [$iterm getInst]
            set net [[[$iterm getInst] findITerm QN] getNet]
        }
        if {$end ne "out" || [llength $flops] < 2} {
            continue
        }
        set out_buffer $iterm
        # the chain keeps the buffer behind its scan input port
        set first_net [[[lindex $flops 0] findITerm SI] getNet]

        # The flops go in the order of a walk down the tree: the branches at
        # every level in the order in which the chain first meets them, and
        # the flops of one leaf in chain order.
        set rank {}
        set keyed {}
        set position 0
        foreach inst $flops {
            set key {}
            foreach net [lrange [clock_path_nets [[$inst findITerm CLK] getNet]] end-$::chain_tree_levels end] {
                if {![dict exists $rank $net]} {
                    dict set rank $net $position
                }
                lappend key [dict get $rank $net]
            }
            lappend keyed [list $key $position $inst]
            incr position
        }
        set order {}
        foreach entry [lsort -command compare_tree_keys $keyed] {
            lappend order [lindex $entry 2]
        }

        # Repair may have hung functional loads on the scan output buffer,
        # which then must keep its input: the chain keeps its last flop.
        set keep_end [expr {![drives_only_ports [[[$out_buffer getInst] findITerm Y] getNet]]}]
        if {$keep_end} {
            set last [lindex $flops end]
            set order [concat [lsearch -all -inline -not -exact $order $last] [list $last]]
            incr kept_ends
        } elseif {[string match $::sync_first_stage [[lindex $order end] getName]]} {
            for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
                if {![string match $::sync_first_stage [[lindex $order $k] getName]]} {
                    break
                }
            }
            set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]
        }

        # stitch anew, straight from each scan output to the next scan input
        set previous $first_net
        foreach inst $order {
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        if {!$keep_end} {
            $out_buffer disconnect
            $out_buffer connect $previous
        }
        incr reordered
    }

    # buffers and inverters that drove only scan inputs now drive nothing
    set removed [remove_idle_buffers]
    puts "scan: $reordered chains ordered by clock leaf ($kept_ends keep their last flop), $removed repeaters left idle and removed"
    return $reordered
}
