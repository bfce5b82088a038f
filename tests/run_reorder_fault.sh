#!/usr/bin/env bash
# ===========================================================================
# run_reorder_fault.sh : reorder fill and room checks against planted faults
# ===========================================================================

# SIMULATE is the command that compiles and runs the bench, without
# plusargs. The Makefile gives it. A fault is planted in a copy of one RTL
# file in the work folder, and the copy takes the place of the original.

set -u -o pipefail
cd "$(dirname "$0")/.."

if [ -z "${SIMULATE:-}" ]; then
    echo "SIMULATE is not set"
    echo "0 passed, 1 failed"
    exit 1
fi
work=${WORK:-build/reorder_fault}

rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0
any_message='reorder (half|segment) '

# $1 case name, $2 assertion or bench message wanted (empty for none),
# $3 RTL file, $4 sed edit of it (empty for none), then plusargs
run_case() {
    local name=$1 message=$2 source=$3 edit=$4
    shift 4
    local log=$work/$name.log
    local copy=$work/$name/$(basename "$source")
    local words=() word planted=0

    for word in $SIMULATE; do
        if [ -n "$edit" ] && [ "$word" = "$source" ]; then
            word=$copy
            planted=1
        fi
        words+=("$word")
    done

    if [ -n "$edit" ]; then
        mkdir -p "$work/$name"
        sed "$edit" "$source" > "$copy"
        if [ $planted -eq 0 ] || cmp -s "$source" "$copy"; then
            failed=$((failed + 1))
            printf '%-10s FAILED the fault was not planted in %s\n' "$name" "$source"
            return
        fi
    fi

    echo "${words[*]} $* +period_ns=0.888" > "$work/$name.cmd"
    "${words[@]}" "$@" +period_ns=0.888 > "$log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -Eo '^BENCH (PASS|FAIL)' "$log" | tail -1)

    # A run that never started the bench or reached its verdict proves nothing.
    if ! grep -q '^test .*, seed ' "$log" || [ -z "$verdict" ]; then
        failed=$((failed + 1))
        printf '%-10s FAILED the simulation did not run (exit %s), see %s\n' "$name" "$status" "$log"
    elif [ -z "$message" ]; then
        if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -Eq -- "$any_message" "$log"; then
            passed=$((passed + 1))
            printf '%-10s ok     %s, no assertion fired\n' "$name" "$verdict"
        else
            failed=$((failed + 1))
            printf '%-10s FAILED %s (exit %s) on the intact design, see %s\n' "$name" "$verdict" "$status" "$log"
        fi
    elif { [ $status -ne 0 ] || [ "$verdict" = "BENCH FAIL" ]; } && grep -Eq -- "$message" "$log"; then
        passed=$((passed + 1))
        printf '%-10s ok     %s\n' "$name" "$(grep -Eom1 -- "$message.*" "$log")"
    else
        failed=$((failed + 1))
        printf '%-10s FAILED no "%s" (exit %s), see %s\n' "$name" "$message" "$status" "$log"
    fi
}

run_case intact '' rtl/cdeq_reorder.sv '' +test=backpressure

# Outputs of the overlap steps taken as valid
run_case straddle 'reorder segment has more than 128 valid outputs' rtl/cdeq_corner_turn.sv \
    's/request_valid   <= seg_valid & ~overlap;/request_valid   <= seg_valid;/' +test=workload

# Symbol count that ignores sym_valid
run_case ungated 'reorder segment ended after [0-9]+ of 128' rtl/cdeq_reorder.sv \
    "s/assign symbol     = sym_valid\[TILES-1\];/assign symbol     = 1'b1;/" +test=workload

# Room flag that never falls, with the reader held back
run_case no_room 'reorder half [01] written before' rtl/cdeq_reorder.sv \
    "s/room <= ~(ready\[write_half\] & (count_next != '0));/room <= 1'b1;/" +test=backpressure

# Room flag that falls as soon as the write half is unread, which holds back
# overlap steps that write nothing into it
run_case early_room 'an overlap step was withheld' rtl/cdeq_reorder.sv \
    "s/room <= ~(ready\[write_half\] & (count_next != '0));/room <= ~ready[write_half];/" +test=backpressure

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
