#!/usr/bin/env bash
# ===========================================================================
# run_fault.sh : cell kinds on a clean case and two bad ones
# ===========================================================================

set -u -o pipefail
cd "$(dirname "$0")/../../.."

cases=tests/cases/cell_kinds
passed=0
failed=0

result() {
    if [ "$1" = ok ]; then
        passed=$((passed + 1))
        printf '%-10s ok     %s\n' "$2" "$3"
    else
        failed=$((failed + 1))
        printf '%-10s FAILED %s\n' "$2" "$3"
    fi
}

# $1 case folder; prints the script's output and returns its exit status
count() {
    python3 scripts/cell_kinds.py "$cases/synth.v" "$cases/$1/floorplan.def" "$cases/$1/place.def" 2>&1
}

# ---------------------------------------------------------------------------
# Clean case
# ---------------------------------------------------------------------------

# Eight cells: the flip-flop, one inverter left of two, the tile, a port
# buffer, a timing-repair inverter, two tap cells and a filler.
output=$(count clean)
status=$?
if [ $status -eq 0 ] && grep -Eq '^Total +\+4 +\+3 +\+1 +8$' <<< "$output" \
        && grep -q 'without fill, tap and edge cells: 4$' <<< "$output"; then
    result ok clean "8 cells in the DEF, 4 placed"
else
    result fail clean "exit $status: $output"
fi

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------

# $1 case folder, $2 message that the script must end on
expect_fail() {
    local output status
    output=$(count "$1")
    status=$?
    if [ $status -ne 0 ] && grep -Fq -- "$2" <<< "$output"; then
        result ok "$1" "$output"
    else
        result fail "$1" "exit $status: $output"
    fi
}

expect_fail unknown "cell_kinds: place.def: spare_1 (BUFx2_ASAP7_75t_R) matches no kind"
expect_fail short "place.def: COMPONENTS declares 9 cells, the section holds 8"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
