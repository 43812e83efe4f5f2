#!/usr/bin/env bash
# Mutant proof of the projection unit
#
# Usage: prove_mutant.sh PATCH EXPECT FOLDER SECONDS [MITER [SBY]]
# PATCH is a patch of tests/cases/ applied to a copy of the RTL, and EXPECT is the
# verdict that counts as a pass (PASS for a harmless mutant, FAIL for one that
# changes an output). Anything else, a time-out included, fails. MITER is outputs
# (every output in every cycle, the default) or observed (each output where it is
# taken), which also needs MITER_APART. MITER may also name a miter file of its own,
# whose module has the file's name, with its proof script SBY. Such a miter reads
# MITER_APART as the observed one does. PROVE_RTL is the RTL folder to copy and
# compare (rtl unless set).

set -u
patch_file=$1
expect=$2
folder=$3
seconds=$4
miter=${5:-outputs}
name=$(basename "$patch_file" .patch)
rtl_dir=${PROVE_RTL:-rtl}

if [ ! -f "$rtl_dir/cva_project.sv" ]; then
    echo "prove: $name: no cva_project.sv in $rtl_dir"
    exit 1
fi

case $miter in
    outputs)
        miter_top=cva_project_miter
        miter_file=tb/$miter_top.sv
        sby_file=tb/mutant_proof.sby
        unset MITER_APART
        ;;
    observed)
        miter_top=cva_project_observe_miter
        miter_file=tb/$miter_top.sv
        sby_file=tb/mutant_observe.sby
        if [ -z "${MITER_APART:-}" ]; then
            echo "prove: $name: the observed miter needs MITER_APART"
            exit 1
        fi
        ;;
    *.sv)
        miter_top=$(basename "$miter" .sv)
        miter_file=$miter
        sby_file=${6:-}
        if [ ! -f "$miter_file" ] || [ ! -f "$sby_file" ]; then
            echo "prove: $name: the miter $miter_file or its proof script '$sby_file' is missing"
            exit 1
        fi
        if [ -z "${MITER_APART:-}" ]; then
            echo "prove: $name: the miter $miter_file needs MITER_APART"
            exit 1
        fi
        ;;
    *)
        echo "prove: $name: no miter named $miter"
        exit 1
        ;;
esac
sby_name=$(basename "$sby_file" .sby)

rm -rf "$folder"
mkdir -p "$folder/proof"

# Apply the mutant to a copy of the RTL
cp -r "$rtl_dir" "$folder/rtl"
if ! patch -s -p1 -d "$folder" < "$patch_file"; then
    echo "prove: $name: the patch does not apply"
    exit 1
fi

# Build the miter with the shared start state
echo "prove: $name: building the $miter miter"
if ! MITER_TOP=$miter_top \
     MITER_REFERENCE="$rtl_dir/cva_project.sv" \
     MITER_MUTANT="$folder/rtl/cva_project.sv" \
     MITER_SUPPORT="$rtl_dir/cva_clock_gate.sv tb/proof_cells.sv $miter_file" \
     MITER_DIR="$folder" MITER_OUTPUT="$folder/proof/miter.il" \
     yosys -Q -y scripts/mutant_miter.py > "$folder/miter.log" 2>&1; then
    echo "prove: $name: the miter did not build ($(grep -m 1 -E 'ERROR|mutant_miter: [a-z]' "$folder/miter.log"))"
    exit 1
fi
grep '^mutant_miter:' "$folder/miter.log" | sed "s/^mutant_miter:/prove: $name:/"

# Run the model checker under a time limit
echo "prove: $name: proving, at most $seconds s"
cp "$sby_file" "$folder/proof/"
start=$(date +%s)
( cd "$folder/proof" && timeout "$seconds" sby -f "$sby_name.sby" > sby.log 2>&1 )
code=$?
elapsed=$(( $(date +%s) - start ))
verdict=$(cut -d ' ' -f 1 "$folder/proof/$sby_name/status" 2>/dev/null)
if [ $code -eq 124 ]; then
    verdict=TIMEOUT
fi
verdict=${verdict:-ERROR}
grep -m 1 'failed assertion' "$folder/proof/sby.log" | sed "s/^.*summary: */prove: $name: /"

if [ "$verdict" = "$expect" ]; then
    echo "prove: $name: $verdict after $elapsed s, as expected"
    exit 0
fi
echo "prove: $name: $verdict after $elapsed s, where $expect was expected"
exit 1
