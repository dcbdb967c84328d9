# Setup and hold of a routed level in every mode, at the slow and the fast
# corner, on extracted wires with propagated clocks

source [file join [file dirname [info script]] .. flow load.tcl]

set ::clock_tree_built 1
load_checkpoint 12_final modes
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
reload_modes

set out [open $build/timing_modes.rpt w]
puts $out "every mode and corner of $design, extracted wires, propagated clocks"
report_scenes $out
close $out
report_scenes

foreach scene [get_scenes *] {
    report_checks -scenes $scene -path_delay max -digits 1 >> $build/timing_modes.rpt
    report_checks -scenes $scene -path_delay min -digits 1 >> $build/timing_modes.rpt
}
report_clock_skew -digits 1 >> $build/timing_modes.rpt

# the scan enable's own paths, from the register that samples it
if {[info exists scan_enable_source]} {
    set source [get_cells $scan_enable_source]
    set out [open $build/timing_scan_enable.rpt w]
    foreach scene [get_scenes {shift_* capture_*}] {
        set line "scan enable: [format %-14s [get_name $scene]]"
        foreach side {max min} label {setup hold} {
            set paths [find_timing_paths -from $source -scenes $scene -path_delay $side -group_path_count 100000 -unique_paths_to_endpoint]
            set worst ""
            set latest 0.0
            foreach path $paths {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                set latest [expr {max($latest, [get_property $path arrival])}]
            }
            append line [format "  %s worst %8.1f ps, latest arrival %7.1f ps, %d ends" $label $worst $latest [llength $paths]]
        }
        puts $line
        puts $out $line
    }
    close $out
    report_checks -from $source -scenes shift_slow -path_delay max -digits 1 >> $build/timing_scan_enable.rpt
    report_checks -from $source -scenes shift_fast -path_delay min -digits 1 >> $build/timing_scan_enable.rpt
}
