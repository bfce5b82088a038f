#!/usr/bin/env bash
# ===========================================================================
# run_bench_fault.sh : bench run with a core reset below the minimum width
# ===========================================================================

# SIMULATE is the command that compiles and runs the bench, without
# plusargs. The Makefile gives it.

set -u -o pipefail
cd "$(dirname "$0")/.."

if [ -z "${SIMULATE:-}" ]; then
    echo "SIMULATE is not set"
    echo "0 passed, 1 failed"
    exit 1
fi
work=${WORK:-build/bench_fault}

rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

# $1 case name, $2 verdict wanted, $3 message that must show, then plusargs
run_case() {
    local name=$1 wanted=$2 message=$3
    shift 3
    local log=$work/$name.log
    echo "$SIMULATE $* +period_ns=0.888" > "$work/$name.cmd"
    $SIMULATE "$@" +period_ns=0.888 > "$log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -Eo '^BENCH (PASS|FAIL)' "$log" | tail -1)

    # A run that never reached the reset or its verdict proves nothing.
    if ! grep -q '^core reset from ' "$log" || [ -z "$verdict" ]; then
        failed=$((failed + 1))
        printf '%-14s FAILED the simulation did not run (exit %s), see %s\n' "$name" "$status" "$log"
    elif [ "$verdict" = "BENCH $wanted" ] && { [ "$wanted" = FAIL ] || [ $status -eq 0 ]; } &&
            grep -Eq -- "$message" "$log"; then
        passed=$((passed + 1))
        printf '%-14s ok     %s\n' "$name" "$(grep -Em1 -- "$message" "$log")"
    else
        failed=$((failed + 1))
        printf '%-14s FAILED %s where %s was wanted, see %s\n' "$name" "$verdict" "BENCH $wanted" "$log"
    fi
}

run_case reset_12ns PASS '^BENCH PASS$' +test=short_reset +reset_ns=12
run_case reset_3.6ns FAIL 'configuration word was taken .* before the FIFO clear' +test=short_reset +reset_ns=3.6

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
