# Options of laypnr's own, read by flow/load.tcl through LAYOUT_HOOKS, so that
# the layout scripts themselves keep to OpenROAD's commands.

# Hold repair that pads only the ends that miss the hold margin. Without
# -hold_missed_only, laypnr's repair_timing -hold also pads ends that meet
# the margin, to keep slack in hand. On the top of run 035, the global route
# stage's hold repair then inserted 11,330 buffers for 667 ends that missed
# (worst -27.3 ps); on the same database, 9,474 of them ended on paths with
# 100 ps or more of hold left at every scene. With the option it inserted
# 1,296 and ended with the same worst hold (+0.9 ps against +1.0 ps).
set ::hold_missed_only_options {-hold_missed_only}
