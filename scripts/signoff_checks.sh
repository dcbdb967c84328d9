#!/usr/bin/env bash
# Sign-off of the slice: both levels rebuilt to GDS from the committed files,
# the sign-off command at each level, and the project's own checks of the
# targets that the command does not measure. Prints one line per check and a total.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/signoff/logs
source scripts/checklist.sh

check build make route views-bank pictures

# The top's levels check needs the bank's whole run, on the same GDS and RTL,
# to have ended with SIGNOFF PASS under build/signoff/slc_bank, so the top's
# run starts only when the bank's has ended. The project's own checks run
# beside them, in the cores and memory that the sign-off runs leave free.
signoff_level() {
    signoff run "signoff/$1.toml" -j "$2" --record --out "build/signoff/$1"
    echo $? >"$log_dir/run_$1.status"
}
rm -f "$log_dir"/run_*.status
{
    signoff_level slc_bank 4 >"$log_dir/run_slc_bank.log" 2>&1
    signoff_level slc_slice 8 >"$log_dir/run_slc_slice.log" 2>&1
} &
signoff_runs=$!

# a level is signed off only by an exit status of 0 and its SIGNOFF PASS line
verdict() {
    cat "$log_dir/run_$1.log"
    [ "$(cat "$log_dir/run_$1.status")" = 0 ] && grep -q 'SIGNOFF PASS' "$log_dir/run_$1.log"
}

check flow_gate make check-flow
check floorplan make check-floorplan
check cells make check-cells
check skew make check-skew
check flat_timing make flat-timing
check ir_drop make ir-drop
check scan_shift make scan-shift
check bist_netlist make bist-netlist
check reset_xcheck make xcheck
check equivalence make equivalence

# The bank's run took 2 h 34 min on run 035, and the top's had not ended
# after 5 h 24 min (record 017).
wait "$signoff_runs"
check signoff_slc_bank verdict slc_bank
check signoff_slc_slice verdict slc_slice

summary
