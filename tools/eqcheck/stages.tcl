# The level's synthesis as tools/synth.tcl runs it, with the inner stages
# that guide eqcheck written to STAGES_DIR. The stages do not change the
# netlist, so the routed netlist still descends from this run.

rename synthesize synthesize_netlist
proc synthesize {args} {
    synthesize_netlist {*}$args -stages $::env(STAGES_DIR)
}

source [file join [file dirname [info script]] .. synth.tcl]
