# Scan enable buffer tree, built by location over the placed enable pins

# Centre of a load pin, in database units
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cuts a list of {item x y} at the median of its wider side until no part
# holds more than limit items, so that each part is a compact patch.
proc split_by_location {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]

    # halves of whole parts, so that the leaves come out nearly full
    set parts [expr {int(ceil([llength $items] / double($limit)))}]
    set cut [expr {int(round([llength $items] * floor($parts / 2.0) / $parts))}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
        [split_by_location [lrange $sorted $cut end] $limit]]
}

# The member nearest the centre of a group stands for the buffer's place, so
# that the buffer lands on a row beside its loads and not over a macro.
proc group_place {group} {
    set count [llength $group]
    set x 0.0
    set y 0.0
    foreach item $group {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set best ""
    foreach item $group {
        set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set place [lrange $item 1 2]
        }
    }
    return $place
}

# One buffer for each group of loads, placed among them, driving them from
# a net of its own and driven from the given net. Returns {input x y} of each.
proc buffer_groups {net groups cell prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set inputs {}
    set index 0
    foreach group $groups {
        set name ${prefix}_$index
        set buffer [odb::dbInst_create $block $master $name]
        set out [odb::dbNet_create $block ${name}_net]
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $out
        }
        [$buffer findITerm Y] connect $out
        set input [$buffer findITerm A]
        $input connect $net
        lassign [group_place $group] x y
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        lappend inputs [list $input $x $y]
        incr index
    }
    return $inputs
}

# Builds the tree from the leaves up: leaf buffers drive compact patches of
# at most leaf_fanout pins, and each level above drives at most
# branch_fanout buffers, until the driver's own net has few enough loads.
# The test enables of clock gates and the enable pins of hardened blocks
# must settle before the clock reaches the gates, which stand near the root
# of the clock tree, so they get a short branch of their own straight from
# the root. Returns the number of buffers per level.
proc build_enable_tree {net leaf_fanout branch_fanout leaf_cell branch_cell} {
    set net_name [$net getName]

    set loads {}
    set early {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
            lappend early [list $iterm {*}[pin_center $iterm]]
        } else {
            lappend loads [list $iterm {*}[pin_center $iterm]]
        }
    }
    if {[llength $early] > 0} {
        set early_buffers [buffer_groups $net [split_by_location $early $branch_fanout] $branch_cell scan_enable_early]
        puts "scan enable: [llength $early] gate and block pins on [llength $early_buffers] buffers from the root"
    }

    set counts {}
    set level 0
    set fanout $leaf_fanout
    set cell $leaf_cell
    while {[llength $loads] > $branch_fanout} {
        set loads [buffer_groups $net [split_by_location $loads $fanout] $cell scan_enable_l$level]
        lappend counts [llength $loads]
        incr level
        set fanout $branch_fanout
        set cell $branch_cell
    }
    puts "scan enable: tree on $net_name with [join $counts {, }] buffers from the leaves up"
    return $counts
}

# Marks the buffers of the tree below the root net, and their nets, as not to
# be touched. The enable is constant in every mode of the bank and in the
# functional mode of the top, so later repairs would see no timing on it and
# would size the tree down, remove its buffers and string its loads again.
# The root net stays free for the hold buffers of the top's shift mode.
proc hold_enable_tree {net} {
    set count 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        set out [[$inst findITerm Y] getNet]
        $inst setDoNotTouch 1
        $out setDoNotTouch 1
        incr count [expr {1 + [hold_enable_tree $out]}]
    }
    return $count
}
