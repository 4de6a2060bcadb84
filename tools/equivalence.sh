#!/bin/bash
# Equivalence of the placed or final netlist and the RTL
set -euo pipefail

build=${1:-build/flow}
scope=${EQUIVALENCE_SCOPE:-all}
netlist=${2:-$build/mdet_placed.v}
[ "$scope" != rtl ] || netlist=${2:-$build/mdet_final.v}
flat_netlist=$build/synth/mdet.v
units_netlist=$build/synth/mdet_units.v
hints=$build/synth/hints
sources=$build/synth/rtl
budget=${EQUIVALENCE_BUDGET:-5400}
threads=${THREADS:-4}
fault=${EQUIVALENCE_FAULT:-}
units=${EQUIVALENCE_UNITS:-}
frozen=${EQUIVALENCE_FROZEN:-}
started=$(date +%s)

# Groups of registers for the rtl scope, by instance path; all else belongs to the group top
# The search unit goes in smaller groups: whole, it stayed open after 1,500 s on four threads, and its
# layer 2 child block after 900 s on one, while each part below proves in under 30 s. The rotation
# unit whole was still open after 800 s on one thread, while its rotator, its reciprocal and each of the
# rotator's eight entry words prove in under 40 s. The QR unit of 20-bit lanes took 1,316 s whole on
# one thread, while each lane, the norms and each age of its job state prove in 14 to 370 s.
child="u_search.layer[2].u_layer.child"
entry="u_rotation.rotator.entry_value"
lane="u_qr.lane"
groups=${EQUIVALENCE_GROUPS:-u_input u_store u_qr u_rotation u_output u_tracker u_ring u_search
    u_rotation.rotator u_rotation.reciprocal $entry[0] $entry[1] $entry[2] $entry[3]
    $entry[4] $entry[5] $entry[6] $entry[7]
    u_search.layer[1] u_search.layer[2] u_search.layer[3] u_search.layer[4]
    u_search.layer[2].u_layer.inner.multiple u_search.layer[2].u_layer.inner.u_frontier
    u_search.layer[2].u_layer.u_real u_search.layer[2].u_layer.u_imag
    $child $child.centre_re_1 $child.centre_im_1 $child.target_re_1 $child.target_im_1
    u_search.layer[3].u_layer.inner.multiple u_search.layer[3].u_layer.inner.u_frontier
    $lane[0].cordic $lane[1].cordic $lane[2].cordic $lane[3].cordic $lane[4].cordic $lane[5].cordic
    u_qr.ordering u_qr.age[0] u_qr.age[1] u_qr.age[2] u_qr.age[3] u_qr.age[4] u_qr.age[5] u_qr.age[6]
    u_qr.age[7] u_qr.age[8]}
groups=$(printf '%s' "$groups" | tr -s '[:space:]' ' ')
[ "$scope" != rtl ] || units=

elapsed() { echo $(( $(date +%s) - started )); }

# Check the inputs
for file in "$netlist" "$flat_netlist" "$units_netlist" "$sources/mdet.v"; do
    if [ ! -f "$file" ]; then
        echo "equivalence: $file is missing"
        exit 1
    fi
done
case $scope in
    layout|all|rtl) ;;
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
rm -rf "$work/reference" "$work/candidate" "$work/synthesis" "$work/cut_reference" "$work/cut_synthesis" "$work/hints"
rm -f "$work"/*.yaml "$work"/*.log "$work"/*.json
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
    # In the rtl scope a fault that names no group changes a gate of the rotation unit.
    if [ "$scope" = rtl ] && ! [[ " $groups " == *" $fault "* ]]; then
        fault=u_rotation
    fi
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
if [ -d "$hints" ] && [ "$scope" != rtl ]; then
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
write_job() {
    local template=$1 job=$2 unit=${3:-} clocks=${4:-} resets=${5:-} rule=${6:-on} job_threads=${7:-$threads}
    local golden_x=free
    [ -z "$unit" ] || golden_x=$(unknowns "$unit")
    sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$job_threads|" -e "s|@HINTS@|$hint_list|" \
        -e "s|@UNIT@|$unit|g" -e "s|@GROUP@|$job|g" -e "s|@CLOCKS@|$clocks|" -e "s|@RESETS@|$resets|" -e "s|@CONTROL_RULE@|$rule|" \
        -e "s|@GOLDEN_X@|$golden_x|" "$template" > "$work/$job.yaml"
    [ "$golden_x" = free ] || echo "equivalence: $unit leaves values open, which the netlist may fill: $(grep -h '^x [^C]' "$work/reference/$unit.findings" | tr '\n' ' ')"
}
run_job() {
    local job=$1 label=${2:-} status=0
    (cd "$work" && eqcheck --config "$job.yaml" > "$job.log" 2>&1) || status=$?
    grep -h 'Verdict:' "$work/$job.log" | sed "s/^.*Verdict: /equivalence: $label/" | cut -c1-300 || true
    if [ $status -ne 0 ]; then
        grep -h 'diagnosis:' "$work/$job.log" | sed "s/^.*diagnosis: /equivalence: $label/" | head -8 || true
    fi
    return $status
}
prove() {
    local template=$1 job=$2 what=$3
    write_job "$template" "$job" "${@:4}"
    echo "equivalence: proving $what ($(elapsed) s)"
    local status=0
    run_job "$job" || status=$?
    if [ $status -ne 0 ]; then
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

# Prove the placed or final netlist equal to the synthesized one, register by register
prove tools/eqcheck_layout.yaml.in layout "$netlist against the synthesized netlist"
if [ "$scope" = layout ]; then
    echo "equivalence: the placed netlist equals the synthesized one ($(elapsed) s); the proof against the RTL was not run"
    exit 0
fi

# Prove the synthesized netlist equal to the RTL group by group, cut at the registers
# Each proof compares the registers of one group, and the top's also the outputs, with the registers of
# all other groups and their macros as common inputs. Together they compare every flip-flop once.
if [ "$scope" = rtl ]; then
    echo "equivalence: cutting both designs at the registers of: top $groups ($(elapsed) s)"
    mkdir -p "$work/cut_reference" "$work/cut_synthesis"
    python3 tools/cut_registers.py --jobs "$threads" --groups "$groups" "$work/reference/mdet.v" "$work/synthesis/mdet.v" \
        "$work/cut_reference" "$work/cut_synthesis"

    # Prove the groups side by side on one thread each, the changed unit's groups first
    # A failed proof stops further starts; the proofs already running are let finish.
    read -ra order_list <<< "top $groups"
    if [ -n "$fault" ]; then
        first=() rest=()
        for group in "${order_list[@]}"; do
            case $group in
                "$fault"|"$fault".*|"$fault"\[*) first+=("$group") ;;
                *) rest+=("$group") ;;
            esac
        done
        order_list=("${first[@]}" "${rest[@]}")
    fi
    declare -A running=()
    failed=
    reap() {
        local pid status=0
        wait -n -p pid "${!running[@]}" || status=$?
        [ $status -eq 0 ] || failed="$failed ${running[$pid]} (exit $status)"
        unset "running[$pid]"
    }
    for group in "${order_list[@]}"; do
        while [ ${#running[@]} -ge "$threads" ]; do reap; done
        [ -z "$failed" ] || break
        name=$(echo "$group" | sed 's/[^A-Za-z0-9]\+/_/g; s/^_//; s/_$//')
        write_job tools/eqcheck_cut.yaml.in "$name" "" "" "" on 1
        echo "equivalence: proving the registers of $group against the RTL ($(elapsed) s)"
        run_job "$name" "$group: " &
        running[$!]=$group
    done
    while [ ${#running[@]} -gt 0 ]; do reap; done
    if [ -n "$failed" ]; then
        echo "equivalence: FAILED on$failed after $(elapsed) s, see the logs in $work"
        exit 1
    fi
    echo "equivalence: $netlist equals the RTL ($(elapsed) s)"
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
