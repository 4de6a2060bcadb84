#!/bin/bash
# Recoded arrays proof
#
# Proves the rotator and the QR lane of the recoding commit equal to their code before it, each read with the
# other RTL files of its own commit, since the tracker's rounding changed both modules later.
# Registers pair by name: the QR lane's stage arrays moved down one index, so the older design's names are
# shifted to match before the pairing. With RECODE_FAULT=1 one stage index is broken in a copy of the new
# code, and the proof must fail.
set -euo pipefail
cd "$(dirname "$0")/.."
base=${RECODE_BASE:-b11436b}
recoded=${RECODE_COMMIT:-1c6f852}
work=${RECODE_BUILD:-build/recode_proof}
fault=${RECODE_FAULT:-0}
rm -rf "$work"
mkdir -p "$work/old" "$work/new"

# Take the RTL of both commits
git archive "$base" rtl | tar -x -C "$work/old"
git archive "$recoded" rtl | tar -x -C "$work/new"
if [ "$fault" = 1 ]; then
    cp "$work/new/rtl/mdet_qr_lane.v" "$work/qr_lane_kept.v"
    cp "$work/new/rtl/mdet_rotator.v" "$work/rotator_kept.v"
    sed -i 's/assign ahead_directions\[k\] = directions\[k\]\[k\];/assign ahead_directions[k] = directions[k][k+1];/' "$work/new/rtl/mdet_qr_lane.v"
    sed -i 's/first_direction\[slot\] <= entry_angle\[slot\]\[8:2\];/first_direction[slot] <= entry_angle[slot][7:1];/' "$work/new/rtl/mdet_rotator.v"
    cmp -s "$work/new/rtl/mdet_qr_lane.v" "$work/qr_lane_kept.v" && { echo "recode: the fault was not applied to the QR lane"; exit 1; }
    cmp -s "$work/new/rtl/mdet_rotator.v" "$work/rotator_kept.v" && { echo "recode: the fault was not applied to the rotator"; exit 1; }
    echo "recode: one index broken in each new module, the proof must fail"
fi

# Prove each module
failed=0
for top in mdet_qr_lane mdet_rotator; do
    renames=""
    if [ "$top" = mdet_qr_lane ]; then
        for array in u_stage v_stage directions leader_lane; do
            last=10
            [ "$array" = leader_lane ] && last=9
            for index in $(seq 1 $last); do
                renames+="rename \\$array[$index] \\$array[$((index - 1))]"$'\n'
            done
        done
    fi
    cat > "$work/$top.ys" <<EOF
read_verilog -sv -I $work/old/rtl $work/old/rtl/*.v
hierarchy -top $top
proc; flatten; memory -nomap; memory_map; opt_clean
rename $top gold
design -stash gold_design
read_verilog -sv -I $work/new/rtl $work/new/rtl/*.v
hierarchy -top $top
proc; flatten; memory -nomap; memory_map; opt_clean
rename $top gate
design -stash gate_design
design -copy-from gold_design -as gold gold
design -copy-from gate_design -as gate gate
cd gold
$renames
cd
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 3
equiv_induct -seq 3
equiv_status -assert
EOF
    echo "recode: proving $top of $recoded against $base"
    if yosys -p "script $work/$top.ys" > "$work/$top.log" 2>&1; then
        grep -A1 "Found [0-9]* \$equiv cells" "$work/$top.log" | tail -2 | sed 's/^ */recode: /'
        echo "recode: $top proved equal"
    else
        grep -e "ERROR" -e "Found [0-9]* \$equiv cells" -A1 "$work/$top.log" | tail -3 | sed 's/^ */recode: /'
        echo "recode: $top NOT proved"
        failed=1
    fi
done

# Judge
if [ "$fault" = 1 ]; then
    if [ "$failed" = 1 ]; then echo "recode: the proof failed on the broken code, as it should"; exit 0; fi
    echo "recode: the proof passed broken code"
    exit 1
fi
exit $failed
