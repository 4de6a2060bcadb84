#!/bin/bash
# Equivalence of the placed netlist and the RTL
set -euo pipefail

build=${1:-build/flow}
netlist=${2:-$build/mdet_placed.v}
mkdir -p "$build/equivalence"
work=$(realpath "$build/equivalence")
rm -rf "$work/reference" "$work/candidate" "$work/synthesis" "$work/hints" "$work"/*.json
mkdir -p "$work/reference" "$work/candidate" "$work/synthesis"

# Write the word-level reference without the scan outputs
echo "equivalence: writing the reference from ${RTL_FILES:-rtl/*.v}"
lib_flags=()
for lib in $LIBERTY_FILES; do lib_flags+=(--lib "$lib"); done
gatesyn ref --top mdet "${lib_flags[@]}" --remove-port scan_out -I "$build/synth/rtl" \
    -o "$work/reference/mdet.v" --findings "$work/reference/findings.txt" $RTL_FILES

# Take the scan outputs off a copy of the netlist
echo "equivalence: taking the scan outputs off $netlist"
python3 tools/remove_port.py scan_out "$netlist" "$work/candidate/mdet.v"

# Take the synthesis stages as hints, linked hard since the checker refuses symbolic links
if [ -d "$build/synth/stages" ]; then
    cp -al "$(realpath "$build/synth/stages")" "$work/hints" 2>/dev/null || cp -r "$build/synth/stages" "$work/hints"
fi
python3 tools/remove_port.py scan_out "$build/synth/mdet.v" "$work/synthesis/mdet.v"

# Fill in a job and prove it
prove() {
    local template=$1 job=$2 what=$3
    liberty=$(printf "'%s', " $LIBERTY_FILES)
    sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@BUDGET@|${EQUIVALENCE_BUDGET:-900}|" -e "s|@THREADS@|${THREADS:-4}|" \
        "$template" > "$work/$job.yaml"
    echo "equivalence: proving $what, at most ${EQUIVALENCE_BUDGET:-900} s"
    set +e
    (cd "$work" && eqcheck --config "$job.yaml" > "$job.log" 2>&1)
    local status=$?
    set -e
    tail -2 "$work/$job.log"
    if [ $status -ne 0 ]; then
        echo "equivalence: FAILED with exit $status, see $work/$job.log"
        exit 1
    fi
}

# Prove the placed netlist equal to the synthesized one, register by register
prove tools/eqcheck_layout.yaml.in layout "the placed netlist against the synthesized one"

# Prove the synthesized netlist equal to the RTL, guided by the stages
prove tools/eqcheck.yaml.in synthesis "the synthesized netlist against the RTL"
echo "equivalence: the placed netlist equals the RTL"
