#!/usr/bin/env bash
# Runs the integration checks in order and prints one line per check and a total.
# A check that can't run counts as failed.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
source scripts/checklist.sh

check lock signoff lock
check bank_function signoff run signoff/slc_bank.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_bank
check slice_function signoff run signoff/slc_slice.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_slice
check bench_one_sub_bank make bench-one-sub-bank
check docs make docs
check scan_enable_proof make prove-scan-enable
check scan_enable_proof_fails_on_bad_input make prove-scan-enable-fails
check route_bank make route-bank views-bank
check place_slice make place-top
check route_slice make route-top
check early_bank signoff run signoff/slc_bank.toml --early build/slc_bank/8_detail_place.def --out build/ci/early_bank
check early_slice signoff run signoff/slc_slice.toml --early build/slc_slice/8_detail_place.def --out build/ci/early_slice
check floorplan make check-floorplan
check flow_gate make check-flow
check flow_gate_fails_on_bad_input make check-flow-fails
check ir_drop_fails_on_bad_input make ir-drop-fails
check netlist_simulations make scan-shift bist-netlist xcheck
check netlist_simulations_fail_on_bad_inputs make scan-shift-fails bist-netlist-fails xcheck-fails
check floorplan_check_fails_on_bad_input make check-floorplan-fails
check equivalence_bank make equivalence-bank
check equivalence_top make equivalence-top
check equivalence_fails_on_bad_input make equivalence-fails
check cell_checks_fail_on_bad_input make check-cells-fails

summary
