#!/bin/bash
# Equivalence of the placed netlist and the RTL
set -euo pipefail

build=${1:-build/flow}
netlist=${2:-$build/mdet_placed.v}
scope=${EQUIVALENCE_SCOPE:-all}
flat_netlist=$build/synth/mdet.v
units_netlist=$build/synth/mdet_units.v
hints=$build/synth/hints
sources=$build/synth/rtl
budget=${EQUIVALENCE_BUDGET:-480}
threads=${THREADS:-4}
fault=${EQUIVALENCE_FAULT:-}
units=${EQUIVALENCE_UNITS:-}
frozen=${EQUIVALENCE_FROZEN:-}
started=$(date +%s)

elapsed() { echo $(( $(date +%s) - started )); }

# Check the inputs
for file in "$netlist" "$flat_netlist" "$units_netlist" "$sources/mdet.v"; do
    if [ ! -f "$file" ]; then
        echo "equivalence: $file is missing"
        exit 1
    fi
done
case $scope in
    layout|all) ;;
    eco)
        if [ ! -f "$frozen" ]; then
            echo "equivalence: the frozen netlist '$frozen' is missing"
            exit 1
        fi
        ;;
    *) echo "equivalence: unknown scope $scope"; exit 1 ;;
esac

# Keep the inputs one folder below the real working folder, since the checker refuses links
folder=$build/equivalence
[ "$scope" != eco ] || folder=$build/equivalence_eco
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/reference" "$work/candidate" "$work/synthesis" "$work"/*.yaml "$work"/*.log "$work"/*.json
mkdir -p "$work/reference" "$work/candidate" "$work/synthesis"
lib_flags=()
for lib in $LIBERTY_FILES; do lib_flags+=(--lib "$lib"); done
rtl_files=$(ls "$sources"/*.v)

# Write the references: the whole design, or the top with the kept units as black boxes and each unit
echo "equivalence: writing the references from $sources"
box_flags=()
for unit in $units; do box_flags+=(--blackbox "$unit"); done
gatesyn ref --top mdet "${lib_flags[@]}" "${box_flags[@]}" --remove-port scan_out -I "$sources" \
    -o "$work/reference/mdet.v" --findings "$work/reference/mdet.findings" $rtl_files > "$work/reference.log" 2>&1
for unit in $units; do
    gatesyn ref --top "$unit" "${lib_flags[@]}" -I "$sources" \
        -o "$work/reference/$unit.v" --findings "$work/reference/$unit.findings" $rtl_files >> "$work/reference.log" 2>&1
done
grep -h '^\(Warning\|Error\)' "$work/reference.log" | sort -u || true

# Copy the netlists without the scan outputs, with one gate of a unit changed in both if asked
# With units kept the synthesized side is the hierarchical netlist, so that the units can be cut out.
# An ECO round's netlist is compared with the frozen netlist of the layout it started from.
placed=$netlist
synthesized=$flat_netlist
[ -z "$units" ] || synthesized=$units_netlist
[ "$scope" != eco ] || synthesized=$frozen
if [ -n "$fault" ] && [ "$scope" = eco ]; then
    sed '0,/^\(\s*\)AND2\(x[0-9]*_ASAP7_75t_S\?L\)/s//\1OR2\2/' "$netlist" > "$work/candidate/changed.v"
    ! cmp -s "$netlist" "$work/candidate/changed.v" || { echo "equivalence: no AND2 gate to change"; exit 1; }
    echo "equivalence: one AND2 gate of $netlist changed to OR2: $(diff "$netlist" "$work/candidate/changed.v" | grep '^>' | head -1)"
    placed=$work/candidate/changed.v
elif [ -n "$fault" ]; then
    python3 tools/change_gate.py "$synthesized" "$work/synthesis/changed.v" "$netlist" "$work/candidate/changed.v" "$fault"
    placed=$work/candidate/changed.v
    synthesized=$work/synthesis/changed.v
fi
python3 tools/remove_port.py scan_out "$placed" "$work/candidate/mdet.v"
python3 tools/remove_port.py scan_out "$synthesized" "$work/synthesis/mdet.v"
rm -f "$work/candidate/changed.v" "$work/synthesis/changed.v"
[ -z "$units" ] || python3 tools/cut_units.py "$work/synthesis/mdet.v" "$work/synthesis/mdet_top.v" mdet $units

# Give the proofs the hints that synthesis wrote beside its clock gates
hint_list=
if [ -d "$hints" ]; then
    cp -r "$hints" "$work/hints"
    hint_list="'hints'"
fi

# Let an x of the RTL take any value only where the RTL leaves a value open, such as a read past an end
unknowns() {
    if grep -q '^\(x [^C]\|undriven\|full_case\|parallel_case\)' "$work/reference/$1.findings"; then
        echo dont_care
    else
        echo free
    fi
}

# Fill in a job and prove it; only exit 0 passes
liberty=$(printf "'%s', " $LIBERTY_FILES)
prove() {
    local template=$1 job=$2 what=$3 unit=${4:-} clocks=${5:-} resets=${6:-} rule=${7:-on}
    local golden_x=free
    [ -z "$unit" ] || golden_x=$(unknowns "$unit")
    sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" -e "s|@HINTS@|$hint_list|" \
        -e "s|@UNIT@|$unit|g" -e "s|@CLOCKS@|$clocks|" -e "s|@RESETS@|$resets|" -e "s|@CONTROL_RULE@|$rule|" \
        -e "s|@GOLDEN_X@|$golden_x|" "$template" > "$work/$job.yaml"
    [ "$golden_x" = free ] || echo "equivalence: $unit leaves values open, which the netlist may fill: $(grep -h '^x [^C]' "$work/reference/$unit.findings" | tr '\n' ' ')"
    echo "equivalence: proving $what ($(elapsed) s)"
    local status=0
    (cd "$work" && eqcheck --config "$job.yaml" > "$job.log" 2>&1) || status=$?
    grep -h 'Verdict:' "$work/$job.log" | sed 's/^.*Verdict: /equivalence: /' | cut -c1-300 || true
    if [ $status -ne 0 ]; then
        grep -h 'diagnosis:' "$work/$job.log" | sed 's/^.*diagnosis: /equivalence: /' | head -8 || true
        echo "equivalence: FAILED with exit $status on $job after $(elapsed) s, see $work/$job.log"
        exit 1
    fi
}

# Prove the ECO round's netlist equal to the frozen one, register by register
if [ "$scope" = eco ]; then
    prove tools/eqcheck_layout.yaml.in eco "$netlist against the frozen netlist $frozen"
    echo "equivalence: $netlist equals the frozen netlist ($(elapsed) s)"
    exit 0
fi

# Prove the placed netlist equal to the synthesized one, register by register
prove tools/eqcheck_layout.yaml.in layout "the placed netlist against the synthesized one"
if [ "$scope" = layout ]; then
    echo "equivalence: the placed netlist equals the synthesized one ($(elapsed) s); the proof against the RTL was not run"
    exit 0
fi

# Prove the whole synthesized netlist equal to the RTL, where synthesis kept no unit borders
if [ -z "$units" ]; then
    prove tools/eqcheck_flat.yaml.in flat "the synthesized netlist against the RTL"
    echo "equivalence: the placed netlist equals the RTL ($(elapsed) s)"
    exit 0
fi

# Prove the top level equal to the RTL, with the units compared at their pins
prove tools/eqcheck_top.yaml.in top "the top level against the RTL, units as boxes"

# Prove each unit equal to its RTL
for unit in $units; do
    case $unit in
        mdet_ring) prove tools/eqcheck.yaml.in "$unit" "$unit against the RTL" "$unit" "clk, ring_clk" "reset: 1, ring_reset: 1" off ;;
        *) prove tools/eqcheck.yaml.in "$unit" "$unit against the RTL" "$unit" "clk" "reset: 1" on ;;
    esac
done
echo "equivalence: the placed netlist equals the RTL ($(elapsed) s)"
