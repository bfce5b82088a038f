#!/usr/bin/env bash
# ===========================================================================
# equiv.sh : eqcheck of a netlist against its RTL
# ===========================================================================

set -euo pipefail

if [ $# -lt 8 ]; then
    echo "usage: $0 WORK_DIR TOP NETLIST STAGES CLOCKS HELD SCAN_OUTPUTS RTL..." >&2
    exit 5
fi
work=$1 top=$2 netlist=$3 stages=$4 clocks=$5 held=$6 scan_outputs=$7
shift 7
tools=$(dirname "$0")

for input in "$netlist" "$stages/hints.lec" "$@"; do
    [ -f "$input" ] || { echo "equivalence: $input is missing" >&2; exit 5; }
done

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with its inputs one level down.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The same SS views as synthesis reads
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in RVT LVT SLVT; do
    for group in SIMPLE INVBUF AO OA; do
        libraries+=("$(ls "$kit"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz | head -1)")
    done
    libraries+=("$kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done

# ---------------------------------------------------------------------------
# Reference
# ---------------------------------------------------------------------------

options=()
for library in "${libraries[@]}"; do
    options+=(--lib "$library")
done
for port in $scan_outputs; do
    options+=(--remove-port "$port")
done
gatesyn ref --top "$top" "${options[@]}" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"

# ---------------------------------------------------------------------------
# Netlist copy
# ---------------------------------------------------------------------------

# Tap, end cap, fill and decap cells have no function and no Liberty view.
# Scan outputs leave the port list and stay as plain wires, so the cells
# that drive them still read as in the layout.
awk -v ports="$scan_outputs" '
    BEGIN { split(ports, list, " "); for (i in list) scan[list[i]] = 1 }
    function flush() { if (held) print line; held = 0 }
    /^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* / { skip = 1 }
    skip { if ($0 ~ /\);[ \t]*$/) skip = 0; next }
    /^module / { header = 1 }
    header && !/^module / {
        name = $1
        sub(/[,);]+$/, "", name)
        if (name in scan) {
            if ($1 ~ /\);$/) { sub(/,$/, ");", line); header = 0 }
            next
        }
    }
    header && /\);/ { header = 0 }
    $1 == "output" { name = $NF; sub(/;$/, "", name); if (name in scan) sub(/output/, "wire") }
    { flush(); line = $0; held = 1 }
    END { flush() }
' "$netlist" > "$work/in/net.v"

cp -r "$stages" "$work/in/stages"

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------

quoted() {
    local item out=
    for item in "$@"; do
        out+="${out:+, }'$item'"
    done
    printf '%s' "$out"
}

constants=
for pair in $held; do
    constants+="${constants:+, }${pair%%=*}: ${pair#*=}"
done

# shellcheck disable=SC2086
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBERTY@|$(quoted "${libraries[@]}")|" \
    -e "s|@CLOCKS@|$(quoted $clocks)|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@THREADS@|${THREADS:-8}|" \
    "$tools/equiv.yaml" > "$work/job.yaml"
if [ -z "$constants" ]; then
    sed -i '/^constants:/d' "$work/job.yaml"
fi

# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------

cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml || status=$?
seconds=$(( $(date +%s) - start ))

# Exit 2 is no answer within the budget, which can hide a real fault.
case $status in
    0) verdict="equal to the RTL" ;;
    1) verdict="NOT equal to the RTL" ;;
    2) verdict="FAILED: no answer within the budget" ;;
    *) verdict="FAILED: eqcheck exit $status, input or tool refused" ;;
esac
echo "equivalence: $(basename "$netlist") of $top $verdict ($seconds s, $work/eqcheck.log)"
exit "$status"
