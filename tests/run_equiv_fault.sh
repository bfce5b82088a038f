#!/usr/bin/env bash
# ===========================================================================
# run_equiv_fault.sh : equivalence check on a placed tile with one fault
# ===========================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

tile=${BUILD:-build}/cdeq_tile
work=${BUILD:-build}/equiv_fault
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/cdeq_tile.json"))["files"]))')

for input in "$tile/place.v" "$tile/stages/hints.lec"; do
    if [ ! -f "$input" ]; then
        echo "$input is missing: run make tile-place first"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

rm -rf "$work"
mkdir -p "$work"

# Planted fault
# The first AO21 of the netlist gets its A1 and B inputs swapped, which
# turns (A1 & A2) | B into (B & A2) | A1.
awk '
    !done && /^ *AO21x1_ASAP7_75t_[A-Z]+ / { inside = 1; print $2 > "/dev/stderr" }
    inside {
        sub(/\.A1\(/, ".@(")
        sub(/\.B\(/, ".A1(")
        sub(/\.@\(/, ".B(")
        if ($0 ~ /\);[ \t]*$/) { inside = 0; done = 1 }
    }
    { print }
' "$tile/place.v" > "$work/place.v" 2> "$work/gate.txt"
if cmp -s "$tile/place.v" "$work/place.v"; then
    echo "no AO21 gate to change in $tile/place.v"
    echo "0 passed, 1 failed"
    exit 1
fi

# Check
# Only a definite difference counts as caught: no answer is a failure here
# as in the flow.
start=$(date +%s)
# shellcheck disable=SC2086
THREADS=${THREADS:-8} tools/equiv.sh "$work/run" cdeq_tile "$work/place.v" "$tile/stages" \
    clk scan_en=0 scan_out $rtl > "$work/equiv.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

gate=$(cat "$work/gate.txt")
if [ $status -eq 1 ]; then
    echo "swapped_inputs_$gate  ok      caught as a difference in $seconds s"
    echo "1 passed, 0 failed"
    exit 0
fi
echo "swapped_inputs_$gate  FAILED  exit $status after $seconds s, see $work/equiv.log"
echo "0 passed, 1 failed"
exit 1
