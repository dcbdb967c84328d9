# Command lines of the synthesis and layout tools, included by the Makefile

# synthesis: the script reads its inputs from the environment
RUN_SYNTHESIS = gatesyn tools/synth.tcl

# layout stages and checks: OpenROAD Tcl scripts, run to the end, with the
# layout tool's own options in a hook that flow/load.tcl reads; every stage
# is built again when the hook changes
LAYOUT_HOOKS := tools/layout_hooks.tcl
RUN_LAYOUT = LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -exit
