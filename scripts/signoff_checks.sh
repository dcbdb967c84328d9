#!/usr/bin/env bash
# Sign-off of the slice: both levels rebuilt to GDS from the committed files,
# the sign-off command at each level, and the project's own checks of the
# targets that the command does not measure. Prints one line per check and a total.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/signoff/logs
source scripts/checklist.sh

check build make route views-bank pictures

# Both levels side by side, which fits the machine's memory with nothing
# else running (runs, record 012).
signoff_level() {
    signoff run "signoff/$1.toml" -j "$2" --record --out "build/signoff/$1"
}
signoff_level slc_bank 4 >"$log_dir/run_slc_bank.log" 2>&1 &
bank_run=$!
signoff_level slc_slice 8 >"$log_dir/run_slc_slice.log" 2>&1 &
slice_run=$!

# a level is signed off only by an exit status of 0 and its SIGNOFF PASS line
verdict() {
    wait "$1"
    local status=$?
    cat "$log_dir/run_$2.log"
    [ "$status" -eq 0 ] && grep -q 'SIGNOFF PASS' "$log_dir/run_$2.log"
}
check signoff_slc_bank verdict "$bank_run" slc_bank

# The top's run takes hours longer than the bank's (its timing audits run
# one mode after another), so the own checks run in the cores and memory
# that the bank's run leaves free.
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

check signoff_slc_slice verdict "$slice_run" slc_slice

summary
