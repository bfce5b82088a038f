#!/usr/bin/env bash
# ===========================================================================
# run_fault.sh : the bus-plan check on its planted fault
# ===========================================================================

# fault.def (written by hand, see its header) holds one net that crosses
# every cut of the spine and fits no bus group. The check must fail on it
# and name that net; the same DEF without the net must pass, so that the
# failure comes from the fault and not from reading the files. The kit's
# LEFs are read from $FLOW_HOME by path.

set -u -o pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
work=${BUS_FAULT_WORK:-$root/build/own_faults/bus_plan}
mkdir -p "$work"

lefs=(--lef "$kit/asap7_tech_1x_201209.lef" --lef "$kit/asap7sc7p5t_28_R_1x_220121a.lef"
      --lef "$here/cdeq_tile_min.lef")
message='net fault_cfg_rx_to_reorder \(x 14\.037 to 357\.262 um; .*\) fits no group'

python3 "$root/scripts/bus_plan.py" --def "$here/fault.def" "${lefs[@]}" \
    --report "$work/fault.rpt" > "$work/fault.log" 2>&1
status=$?
passed=0
if [ $status -ne 0 ] && grep -q '^BUS_PLAN FAIL$' "$work/fault.log" && grep -Eq -- "$message" "$work/fault.log"; then
    echo "fault: failed as expected (status $status) on net fault_cfg_rx_to_reorder"
    passed=$((passed + 1))
else
    echo "fault: did not fail with the expected message (status $status):"
    cat "$work/fault.log"
fi

# the control: the same DEF without the planted net
sed -e '/fault_cfg_rx_to_reorder (/d' -e 's/^NETS 6 ;/NETS 5 ;/' "$here/fault.def" > "$work/clean.def"
python3 "$root/scripts/bus_plan.py" --def "$work/clean.def" "${lefs[@]}" \
    --report "$work/clean.rpt" > "$work/clean.log" 2>&1
status=$?
if [ $status -eq 0 ] && grep -q '^BUS_PLAN PASS' "$work/clean.log" \
        && grep -q 'bits: tap=1 grad=1 pair=1 clk=1$' "$work/clean.log"; then
    echo "control: passed as expected without the planted net"
    passed=$((passed + 1))
else
    echo "control: did not pass (status $status):"
    cat "$work/clean.log"
fi

echo "$passed passed, $((2 - passed)) failed"
[ $passed -eq 2 ]
