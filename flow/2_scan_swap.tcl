# Stage 2: every flop becomes its scan twin, with its enable on the scan enable

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_checkpoint 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [find_scan_enable]
puts "scan swap: scan enable on net [$scan_enable getName]"

set swapped 0
set unchained 0
set missing {}
foreach inst [$block getInsts] {
    if {![is_flop $inst] || [is_scan_flop $inst]} {
        continue
    }
    set old_master [[$inst getMaster] getName]
    set new_name [scan_twin $old_master]
    set new_master [$db findMaster $new_name]
    if {$new_name eq "" || $new_master eq "NULL"} {
        lappend missing "[$inst getName] ($old_master)"
        continue
    }

    # odb swaps masters only between equal pin lists, so the cell is rebuilt
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    incr swapped

    # flops outside the chains, in the test clock generator, get their scan pins tied low
    if {[lsearch -exact $chain_roots [clock_root $scan_inst]] >= 0} {
        [$scan_inst findITerm SE] connect $scan_enable
    } else {
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${name}_scan_tie]
        set tie_net [odb::dbNet_create $block ${name}_scan_low]
        [$tie findITerm L] connect $tie_net
        [$scan_inst findITerm SE] connect $tie_net
        [$scan_inst findITerm SI] connect $tie_net
        incr unchained
    }
}

if {[llength $missing] > 0} {
    error "flops without a scan twin: [join [lrange $missing 0 9] {, }]"
}
puts "scan swap: $swapped flops replaced by scan flops, $unchained of them outside the chains"

save_checkpoint 2_scan_swap
