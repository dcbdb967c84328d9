# Gate on a level's final database: constraints, macros, supplies, routes, router DRC and slack

source [file join [file dirname [info script]] .. flow load.tcl]

set checkpoint $build/12_final.odb
if {[info exists ::env(CHECK_DB)]} {
    set checkpoint $::env(CHECK_DB)
}
set pending_file [file join [file dirname [file dirname [file normalize [info script]]]] signoff pending]
if {[info exists ::env(CHECK_PENDING)]} {
    set pending_file $::env(CHECK_PENDING)
}
set out $::env(CHECK_OUT)
file mkdir $out

# the router's count after its last iteration, in the routing stage and in
# each ECO round that routed, and its reports after routing, after the ECO and
# after fill
set route_logs [list $build/11_detail_route.log $build/11_eco.log]
set drc_reports [list $build/11_route_drc.rpt $build/11_eco_drc.rpt $build/12_route_drc.rpt]

foreach file [concat [list $checkpoint $pending_file] $route_logs $drc_reports] {
    if {![file readable $file]} {
        puts "FAIL flow: cannot read $file"
        exit 1
    }
}

set faults 0
proc result {ok name detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::faults
    }
}

# the first few items of a list, and how many more, to end a detail
proc first_few {items {count 5}} {
    if {[llength $items] == 0} {
        return ""
    }
    set text ": [join [lrange $items 0 [expr {$count - 1}]] {, }]"
    if {[llength $items] > $count} {
        append text " and [expr {[llength $items] - $count}] more"
    }
    return $text
}

# pending items
set pending {}
set handle [open $pending_file]
set number 0
foreach line [split [read $handle] \n] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[regexp {^(\S+)\s+(\S.*)$} $line -> key reason]} {
        dict set pending $key $reason
    } else {
        result 0 pending "line $number of $pending_file is not a key and a reason: $line"
    }
}
close $handle

# database
load_libraries
read_db $checkpoint
set block [ord::get_db_block]

# The detailed router keeps its violations under DRC. The global router's
# congestion markers stay in the database too, but they are estimates that
# the detailed router resolves, so they are only shown.
set drc_markers ""
set other_markers {}
foreach category [$block getMarkerCategories] {
    if {[$category getName] eq "DRC"} {
        set drc_markers [$category getMarkerCount]
    } elseif {[$category getMarkerCount] > 0} {
        lappend other_markers "[$category getName] [$category getMarkerCount]"
    }
}

# Constraints of every mode. load_modes reads each mode's file with
# read_sdc, so a trace on that command keeps the timer's messages apart by mode.
set sdc_messages {}
proc sdc_begin {command operation} {
    utl::teeStringBegin
}
proc sdc_end {command code result operation} {
    set mode [lindex $command [expr {[lsearch -exact $command -mode] + 1}]]
    dict set ::sdc_messages $mode [utl::teeStringEnd]
}
trace add execution read_sdc enter sdc_begin
trace add execution read_sdc leave sdc_end
set ::clock_tree_built 1
load_modes
trace remove execution read_sdc enter sdc_begin
trace remove execution read_sdc leave sdc_end

set total 0
foreach mode $::env(MODES) {
    if {![dict exists $sdc_messages $mode]} {
        result 0 "constraints $mode" "no constraints were read for this mode"
        continue
    }
    set unmatched [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\] .*(?:not found|does nothing).*$} \
        [dict get $sdc_messages $mode]]
    incr total [llength $unmatched]
    result [expr {[llength $unmatched] == 0}] "constraints $mode" \
        "[llength $unmatched] warnings of objects not found or constraints that do nothing[first_few $unmatched 3]"
}
puts "FIGURE unmatched_constraints $total"

# Unconstrained endpoints, mode by mode. The timer also lists input ports
# that drive nothing, such as unused bits of a bus. No constraint can reach
# those, so they are shown and not counted.
proc unused_input {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL" || [$port getIoType] ne "INPUT"} {
        return 0
    }
    set net [$port getNet]
    return [expr {$net eq "NULL" || ([$net getITermCount] == 0 && [$net getBTermCount] == 1)}]
}
set total 0
foreach mode $::env(MODES) {
    set_mode $mode
    with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
    set handle [open $out/unconstrained_$mode.rpt w]
    puts -nonewline $handle $report
    close $handle
    set lines [split [string trim $report] \n]
    set listed 0
    if {[llength $lines] > 0 && ![regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} [lindex $lines 0] -> listed]} {
        result 0 "endpoints $mode" "unread output of check_setup: [lindex $lines 0]"
        continue
    }
    set endpoints {}
    set unused {}
    foreach line [lrange $lines 1 end] {
        set name [string trim $line]
        if {[unused_input $name]} {
            lappend unused $name
        } else {
            lappend endpoints $name
        }
    }
    if {[llength $endpoints] + [llength $unused] != $listed} {
        result 0 "endpoints $mode" "check_setup counts $listed unconstrained endpoints but lists [expr {[llength $endpoints] + [llength $unused]}]"
        continue
    }
    if {[llength $unused] > 0} {
        puts "INFO endpoints $mode: [llength $unused] unused input ports not counted[first_few $unused]"
    }
    set count [llength $endpoints]
    incr total $count
    result [expr {$count == 0}] "endpoints $mode" \
        "$count unconstrained endpoints[first_few $endpoints][expr {$count ? ", see $out/unconstrained_$mode.rpt" : ""}]"
}
set_mode [lindex $::env(MODES) 0]
puts "FIGURE unconstrained_endpoints $total"

# placement
set placement_report $out/check_placement.rpt
file delete $placement_report
set failed [catch {check_placement -verbose -report_file_name $placement_report} message]
result [expr {!$failed}] placement \
    [expr {$failed ? "check_placement failed ($message), see $placement_report" : "check_placement found no fault"}]

# macros: fixed, inside the core, clear of each other
set core [$block getCoreArea]
set macros {}
set macro_faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    if {![$inst isFixed]} {
        lappend macro_faults "$name is [$inst getPlacementStatus]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "$name is off the core"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
            && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            lappend macro_faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
result [expr {[llength $macro_faults] == 0}] macros \
    "[llength $macros] macros, [llength $macro_faults] faults[first_few $macro_faults]"

# supply pins of every instance
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
puts "FIGURE unconnected_supply_pins [llength $unconnected]"
result [expr {[llength $unconnected] == 0}] "supply pins" \
    "[llength $unconnected] power or ground pins on no supply net[first_few $unconnected]"

# power grid of each supply net
set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        dict lappend supplies [$net getSigType] [$net getName]
    }
}
foreach type {POWER GROUND} {
    if {![dict exists $supplies $type]} {
        result 0 "power grid" "no [string tolower $type] net in $checkpoint"
    }
}
foreach name [concat {*}[dict values $supplies]] {
    set grid_report $out/power_grid_$name.rpt
    file delete $grid_report
    set failed [catch {check_power_grid -net $name -error_file $grid_report} message]
    set ok [expr {!$failed && $message ne "0"}]
    result $ok "power grid $name" \
        [expr {$ok ? "every shape is connected" : "check_power_grid failed ($message), see $grid_report"}]
}

# signal nets of two or more pins without a wire
set unrouted {}
set routed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    } else {
        incr routed
    }
}
puts "FIGURE unrouted_nets [llength $unrouted]"
result [expr {[llength $unrouted] == 0}] routes \
    "$routed nets routed, [llength $unrouted] without a wire[first_few $unrouted]"

# Router DRC: markers in the database, the reports and the last count in the
# log. They count the same violations, so the figure is the largest.
if {$drc_markers eq ""} {
    result 0 "drc markers" "no marker category DRC in $checkpoint"
    set drc_markers 0
} else {
    result [expr {$drc_markers == 0}] "drc markers" "$drc_markers router violations stored in the database"
}
if {[llength $other_markers] > 0} {
    puts "INFO markers not counted: [join $other_markers {, }]"
}
set largest $drc_markers
foreach file $drc_reports {
    set handle [open $file]
    set count [regexp -all -line {^violation type} [read $handle]]
    close $handle
    set largest [expr {max($largest, $count)}]
    result [expr {$count == 0}] "drc report [file tail $file]" "$count violations"
}
# The ECO stage routes only in rounds that inserted cells, and says how many
# rounds it ran; a log with neither a count nor that line fails.
foreach route_log $route_logs {
    set handle [open $route_log]
    set text [read $handle]
    close $handle
    set counts [regexp -all -inline -line {Number of violations = ([0-9]+)} $text]
    set rounds [regexp -all -line {^eco: round [0-9]+: [0-9]+ cells added} $text]
    if {[llength $counts] == 0 && [string match *11_eco.log $route_log] && $rounds > 0
        && [regexp -line {^eco: round 1: 0 cells added} $text]} {
        result 1 "drc log [file tail $route_log]" "no cell inserted, nothing routed"
    } elseif {[llength $counts] == 0} {
        result 0 "drc log [file tail $route_log]" "no count of violations in $route_log"
    } else {
        set count [lindex $counts end]
        set largest [expr {max($largest, $count)}]
        result [expr {$count == 0}] "drc log [file tail $route_log]" "$count violations after the router's last iteration"
    }
}
puts "FIGURE router_violations $largest"

# Setup and hold of every mode at the slow and the fast corner, on extracted
# wires. A negative worst slack passes only where signoff/pending lists that
# scene and side (flow_slack_LEVEL_MODE_CORNER_SIDE) with a figure in ps at
# the start of its reason, and only while the slack is no worse than that.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
# the port budgets' reference registers, picked again on the extracted wires
reload_modes
set scenes [lmap scene [get_scenes *] {get_name $scene}]
foreach mode $::env(MODES) {
    foreach corner {slow fast} {
        set name ${mode}_$corner
        if {$name ni $scenes} {
            result 0 "slack $name" "no such scene among [join $scenes {, }]"
            continue
        }
        foreach side {max min} label {setup hold} {
            set worst [worst_slack -$side -scene $name]
            set tns [total_negative_slack -$side -scene $name]
            # the timer gives a huge slack where no path is constrained
            if {$worst > 1e6} {
                result 0 "slack $name" "$label: no path is timed"
                continue
            }
            puts [format "FIGURE slack_%s_%s_ps %.1f" $label $name $worst]
            set detail [format "%s %.1f ps (tns %.1f ps)" $label $worst $tns]
            set key flow_slack_${design}_${name}_$label
            if {![dict exists $pending $key]} {
                result [expr {$worst >= 0}] "slack $name" \
                    [expr {$worst >= 0 ? $detail : "$detail, and $pending_file has no $key"}]
                continue
            }
            set reason [dict get $pending $key]
            if {![regexp {^([-+]?[0-9][0-9,]*\.?[0-9]*) ps\M} $reason -> listed]} {
                result 0 "slack $name" "$detail, and $key does not begin with a figure in ps: $reason"
                continue
            }
            set listed [string map {, ""} $listed]
            # figures are kept to 0.1 ps
            if {$worst < 0 && round($worst * 10) < round($listed * 10)} {
                result 0 "slack $name" "$detail, worse than the $listed ps that $key lists"
            } elseif {$worst < 0} {
                result 1 "slack $name" "$detail, pending as $key ($listed ps)"
            } else {
                result 1 "slack $name" "$detail; $key is listed but not needed"
            }
        }
    }
}

puts "flow: $faults faults in $checkpoint"
if {$faults > 0} {
    exit 1
}
