# Stage 3: macros by query, then rows cut and tap cells placed around them

source [file join [file dirname [info script]] load.tcl]

load_checkpoint 2_scan_swap

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# Places one macro with its lower left corner at x y. Positions go to the
# M4 track grid, where the fakeram pins lie, and stay inside the core.
proc put_macro {name x y orientation} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "macro $name not found"
    }
    set x [expr {round($x / 0.054) * 0.054}]
    set y [expr {round($y / 0.048) * 0.048}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    return $inst
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc floor_to {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# macros found by name, in a dictionary by role
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    foreach {role pattern} $macro_roles {
        if {[regexp $pattern $name -> first second third]} {
            dict set macros $role [list $first $second $third] $name
            break
        }
    }
}
dict for {role found} $macros {
    puts "macros: [dict size $found] $role"
}

if {$design eq "slc_bank"} {
    # Sub-bank 0 takes the north half and sub-bank 1 the south half. In each
    # half the data pairs stand nearest the spine edge (east), group 0 first,
    # then the check-bit pair, and the tags and RRPV array at the west edge.
    lassign [macro_size [dict get $macros data {0 0 0}]] data_width data_height
    lassign [macro_size [dict get $macros check {0 0 {}}]] check_width check_height
    lassign [macro_size [dict get $macros tag {0 0 {}}]] tag_width tag_height
    lassign [macro_size [dict get $macros rrpv {0 {} {}}]] rrpv_width rrpv_height

    foreach subbank {0 1} {
        # rows of one half, flush with the core edge so no thin rows remain
        if {$subbank == 0} {
            set data_y [floor_to [expr {$core_top - $data_height}] 0.048]
            set check_y [list [floor_to [expr {$core_top - $check_height}] 0.048] \
                [floor_to [expr {$core_top - 2 * $check_height - $stack_gap}] 0.048]]
            set tag_y [list [floor_to [expr {$core_top - $tag_height}] 0.048] \
                [floor_to [expr {$core_top - 2 * $tag_height - $pair_gap}] 0.048]]
            set rrpv_y [expr {$core_top - $tag_height - $pair_gap / 2 - $rrpv_height / 2}]
        } else {
            set data_y [expr {ceil($core_bottom / 0.048) * 0.048}]
            set check_y [list $data_y [expr {$data_y + $check_height + $stack_gap}]]
            set tag_y [list $data_y [expr {$data_y + $tag_height + $pair_gap}]]
            set rrpv_y [expr {$core_bottom + $tag_height + $pair_gap / 2 - $rrpv_height / 2}]
        }

        set pair_right [expr {$core_right - $spine_strip}]
        foreach group {0 1 2 3} {
            set right_x [expr {$pair_right - $data_width}]
            set left_x [expr {$right_x - $pair_channel - $data_width}]
            put_macro [dict get $macros data [list $subbank $group 0]] $left_x $data_y MY
            put_macro [dict get $macros data [list $subbank $group 1]] $right_x $data_y R0
            set pair_right [expr {$left_x - $pair_gap}]
        }

        # check bits: groups 0 and 1 on the east column, 2 and 3 on the west
        set right_x [expr {$pair_right - $check_width}]
        set left_x [expr {$right_x - $pair_channel - $check_width}]
        put_macro [dict get $macros check [list $subbank 0 {}]] $right_x [lindex $check_y 0] R0
        put_macro [dict get $macros check [list $subbank 1 {}]] $right_x [lindex $check_y 1] R0
        put_macro [dict get $macros check [list $subbank 2 {}]] $left_x [lindex $check_y 0] MY
        put_macro [dict get $macros check [list $subbank 3 {}]] $left_x [lindex $check_y 1] MY

        # tags against the west edge with their pins east, the RRPV array
        # facing them across the tag pipeline's channel
        put_macro [dict get $macros tag [list $subbank 0 {}]] $core_left [lindex $tag_y 0] MY
        put_macro [dict get $macros tag [list $subbank 1 {}]] $core_left [lindex $tag_y 1] MY
        put_macro [dict get $macros rrpv [list $subbank {} {}]] \
            [expr {$core_left + $tag_width + $tag_channel}] $rrpv_y R0
    }
} else {
    # Banks two by two either side of the spine, west ones R0 and east ones
    # MY, so that every bank's pin edge faces the spine.
    lassign [macro_size [dict get $macros bank {0 {} {}}]] bank_width bank_height
    set west_x $west_channel
    set east_x [expr {$die_width - $edge_gap - $bank_width}]
    set south_y $edge_gap
    set north_y [expr {$edge_gap + $bank_height + $row_channel}]
    put_macro [dict get $macros bank {0 {} {}}] $west_x $north_y R0
    put_macro [dict get $macros bank {1 {} {}}] $east_x $north_y MY
    put_macro [dict get $macros bank {2 {} {}}] $west_x $south_y R0
    put_macro [dict get $macros bank {3 {} {}}] $east_x $south_y MY

    # Shadow SRAMs on the east side of the spine's middle, pins west, so that
    # the north-south trunk and the mouth of the west middle channel stay free.
    set middle_y [expr {$die_height / 2}]
    lassign [macro_size [dict get $macros shadow_stack {0 {} {}}]] stack_width stack_height
    lassign [macro_size [dict get $macros shadow_hits {{} {} {}}]] hits_width hits_height
    set x [expr {$spine_right - $shadow_clearance - $stack_width}]
    put_macro [dict get $macros shadow_stack {0 {} {}}] $x [expr {$middle_y + $pair_gap / 2}] R0
    put_macro [dict get $macros shadow_stack {1 {} {}}] $x [expr {$middle_y - $pair_gap / 2 - $stack_height}] R0
    put_macro [dict get $macros shadow_hits {{} {} {}}] [expr {$x - $pair_channel - $hits_width}] \
        [expr {$middle_y - $hits_height / 2}] MY
}

# rows around the macros, and taps on what is left
tapcell_ripup -tap_prefix TAP_ -endcap_prefix PHY_
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $row_halo -halo_width_y $row_halo \
    -row_min_width $row_min_width -row_min_height $row_min_height

# The placer must see the row-free halos as full, or it puts cells there that
# legalization then carries far away.
set margin [expr {$row_halo - 0.05}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        create_blockage -region [list [expr {[microns [$box xMin]] - $margin}] [expr {[microns [$box yMin]] - $margin}] \
            [expr {[microns [$box xMax]] + $margin}] [expr {[microns [$box yMax]] + $margin}]]
        puts [format "macro %-40s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
report_design_area
save_checkpoint 3_macros
