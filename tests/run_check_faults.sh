#!/usr/bin/env bash
# ===========================================================================
# run_check_faults.sh : floorplan check on clean and planted-fault layouts
# ===========================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

OPENROAD=${OPENROAD:-openroad}
cases=tests/cases/floorplan
work=${BUILD:-build}/check_faults

rm -rf "$work"
mkdir -p "$work"
python3 "$cases/generate.py" "$work/clean" || { echo "cannot generate the clean layouts"; exit 1; }

passed=0
failed=0

# Runs the check on the files of one case folder, with extra variables.
run_check() {
    local level=$1 folder=$2
    shift 2
    env "$@" FLOORPLAN_LEVEL="$level" \
        FLOORPLAN_DEF="$folder/place.def" \
        FLOORPLAN_NETLIST="$folder/synth.v" \
        FLOORPLAN_SETTINGS="$folder/settings.tcl" \
        FLOORPLAN_TILE_LEF="$folder/cdeq_tile.lef" \
        "$OPENROAD" -exit scripts/check_floorplan.tcl > "$folder/check.log" 2>&1
}

result() {
    if [ "$1" = ok ]; then
        passed=$((passed + 1))
        printf '%-22s ok     %s\n' "$2" "$3"
    else
        failed=$((failed + 1))
        printf '%-22s FAILED %s\n' "$2" "$3"
    fi
}

# ---------------------------------------------------------------------------
# Clean layouts pass
# ---------------------------------------------------------------------------

for level in tile top; do
    run_check "$level" "$work/clean/$level"
    status=$?
    if [ $status -eq 0 ] && [ "$(tail -1 "$work/clean/$level/check.log")" = "FLOORPLAN PASS" ]; then
        result ok "clean_$level" "FLOORPLAN PASS"
    else
        result fail "clean_$level" "exit $status, see $work/clean/$level/check.log"
    fi
done

# ---------------------------------------------------------------------------
# Each planted fault fails its item
# ---------------------------------------------------------------------------

names=$(grep -v -e '^#' -e '^\s*$' "$cases/faults.list" | awk '{print $1}' | uniq)
for name in $names; do
    folder=$work/$name
    variables=()
    while read -r case_name case_level file case_expect edit; do
        [ "$case_name" = "$name" ] || continue
        level=$case_level
        expect=$case_expect
        if [ ! -d "$folder" ]; then
            cp -r "$work/clean/$level" "$folder"
        fi
        case $file in
            def)      target=$folder/place.def ;;
            netlist)  target=$folder/synth.v ;;
            settings) target=$folder/settings.tcl ;;
            lef)      target=$folder/cdeq_tile.lef ;;
            env)      variables+=("$edit"); continue ;;
            *)        echo "$name: unknown file $file"; exit 1 ;;
        esac
        if [ "$edit" = delete ]; then
            rm -f "$target"
        else
            sed -i -e "$edit" "$target"
        fi
    done < "$cases/faults.list"

    run_check "$level" "$folder" "${variables[@]}"
    status=$?
    log=$folder/check.log

    if [ $status -eq 0 ] || [ "$(tail -1 "$log")" != "FLOORPLAN FAIL" ]; then
        result fail "$name" "expected $expect to fail, the check ended with exit $status"
    elif [ "$expect" = error ] && grep -q '^ERROR: ' "$log"; then
        result ok "$name" "$(grep -m1 '^ERROR: ' "$log")"
    elif [ "$expect" != error ] && grep -Eq "^${expect//./\\.} .* FAIL$" "$log"; then
        result ok "$name" "$(grep -Em1 "^${expect//./\\.} .* FAIL$" "$log" | tr -s ' ')"
    else
        result fail "$name" "exit $status without a failure of $expect, see $log"
    fi
done

# ---------------------------------------------------------------------------
# SLVT share at and over the limit
# ---------------------------------------------------------------------------

# Three of the twelve tile cells in SLVT give 25%, and four give 33%.
slvt=$work/slvt
mkdir -p "$slvt"
sed -e '/scan_en_inv_\|scan_out_buf/s/_R /_SL /' "$work/clean/tile/synth.v" > "$slvt/under.v"
sed -e '/state_q\[0\]/s/_R /_SL /' "$slvt/under.v" > "$slvt/over.v"
for entry in "clean/tile/place.def 0" "slvt/under.v 0" "slvt/over.v 1"; do
    read -r design expected <<< "$entry"
    python3 scripts/slvt_share.py "$work/$design" > "$work/$design.slvt.log" 2>&1
    status=$?
    share=$(grep -m1 '^SLVT share' "$work/$design.slvt.log")
    if [ $status -eq "$expected" ]; then
        result ok "slvt_$(basename "$design")" "exit $status, $share"
    else
        result fail "slvt_$(basename "$design")" "exit $status, expected $expected, $share"
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
