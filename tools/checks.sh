#!/usr/bin/env bash
# Simulation checks
set -euo pipefail

SIMULATOR=${SIMULATOR:-poppy}
SIM_THREADS=${SIM_THREADS:-4}
SIM_OPTIONS=${SIM_OPTIONS:-}
SIM_VERDICT=${SIM_VERDICT:-}
INCLUDE_DIR=${INCLUDE_DIR:-rtl}

fail() {
    echo "$1: $2" >&2
    exit 1
}

# Copy the kit's cell models under the names of each threshold flavour the netlists use
models() {
    local out=$1 cells=$2
    shift 2
    mkdir -p "$out"
    local file
    for file in "$@"; do
        [ -s "$file" ] || fail models "netlist $file is missing or empty"
    done
    local sources=() group found
    for group in AO INVBUF OA SEQ SIMPLE; do
        found=("$cells"/asap7sc7p5t_${group}_RVT_*.v)
        [ -s "${found[0]}" ] || fail models "no $group models in $cells"
        sources+=("${found[0]}")
    done
    sources+=("$cells/empty.v")
    [ -s "$cells/empty.v" ] || fail models "no empty.v in $cells"

    local flavours
    flavours=$(grep -ohE '_ASAP7_75t_[A-Z]+\b' "$@" | sort -u | sed 's/_ASAP7_75t_//')
    [ -n "$flavours" ] || fail models "no ASAP7 cells in $*"
    rm -f "$out"/cells_*.v

    # Keep one copy of each table primitive, which every kit file repeats
    local first=1 flavour
    for flavour in $flavours; do
        awk -v keep="$first" '
            /^primitive / { skip = !keep || seen[$2]++ }
            skip { if ($0 ~ /^endprimitive/) skip = 0; next }
            { print }
        ' "${sources[@]}" | sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" > "$out/cells_$flavour.v"
        echo "models: $out/cells_$flavour.v for the $flavour cells"
        first=0
    done
}

# Run one bench and require its verdict line, NAME: PASS or else SIM_VERDICT PASS
run() {
    local name=$1 work=$2 top=$3
    shift 3
    local verdict=${SIM_VERDICT:-$name:}
    mkdir -p "$work"
    local list="$work/files.f" log="$work/sim.log" file
    : > "$list"
    for file in "$@"; do
        [ -s "$file" ] || fail "$name" "source $file is missing or empty"
        echo "$file" >> "$list"
    done
    echo "$name: $# sources in $list, log in $log"

    # Compile and run at once, four-state, without the cells' timing
    local status
    set +e
    $SIMULATOR sim -f "$list" --top "$top" -I "$INCLUDE_DIR" --timescale 1ns/1ps -nospecify \
        --threads "$SIM_THREADS" --build-threads "$SIM_THREADS" $SIM_OPTIONS 2>&1 |
        tee "$log" | grep --line-buffered -E "^($name|$top):|^$verdict (PASS|FAIL)"
    status=${PIPESTATUS[0]}
    set -e

    if grep -q "^$verdict FAIL" "$log"; then
        fail "$name" "failed (simulator exit $status)"
    fi
    if ! grep -q "^$verdict PASS" "$log"; then
        tail -20 "$log"
        fail "$name" "no verdict line (simulator exit $status)"
    fi
    [ "$status" -eq 0 ] || fail "$name" "simulator exit $status after a PASS line"
    echo "$name: passed"
}

# Copy a netlist with the first XOR2 gate under an instance prefix changed to an XNOR2
change() {
    local netlist=$1 prefix=$2 out=$3
    [ -s "$netlist" ] || fail change "netlist $netlist is missing or empty"
    mkdir -p "$(dirname "$out")"
    awk -v prefix="$prefix." '
        !done && $1 ~ /^XOR2x[0-9a-z]+_ASAP7_75t_[A-Z]+$/ && index($2, "\\" prefix) == 1 {
            cell = $1
            sub(/XOR2/, "XNOR2")
            print "change: " substr($2, 2) " changed from " cell " to " $1 > "/dev/stderr"
            done = 1
        }
        { print }
        END { exit !done }
    ' "$netlist" > "$out" || fail change "no XOR2 gate under $prefix in $netlist"
    ! cmp -s "$netlist" "$out" || fail change "$out is the same as $netlist"
}

command=${1:-}
shift || true
case "$command" in
    models) models "$@" ;;
    run) run "$@" ;;
    change) change "$@" ;;
    *) fail checks "usage: checks.sh models OUT_DIR CELL_DIR NETLIST... | run NAME WORK_DIR TOP FILE... | change NETLIST PREFIX OUT" ;;
esac
