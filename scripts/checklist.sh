# Runs one check at a time into build/LOG_SET/NAME.log and keeps the count.
# Sourced by ci_checks.sh and signoff_checks.sh; a check that can't run counts as failed.

passed=0
failed=0
mkdir -p "$log_dir"

check() {
    local name=$1
    shift
    local log="$log_dir/$name.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/    /'
    fi
}

summary() {
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
