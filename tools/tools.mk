# Command lines of the synthesis and layout tools, included by the Makefile

# synthesis: the script reads its inputs from the environment
RUN_SYNTHESIS = gatesyn tools/synth.tcl

# layout stages and checks: OpenROAD Tcl scripts, run to the end
RUN_LAYOUT = laypnr -exit
