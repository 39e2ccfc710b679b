#!/bin/sh
# ============================================================================
# mutant_block_proof.sh : block-level proof that a mutant changes no output
# ============================================================================
#
# Usage: scripts/mutant_block_proof.sh NUMBER DESIGN_JSON PATCH
# Exit 0 on a proof of equality, 1 on a difference, 2 on no answer.
set -u

[ $# -eq 3 ] || { echo "usage: $0 NUMBER DESIGN_JSON PATCH"; exit 2; }
number=$1
design=$2
patch=$3
here=$(cd "$(dirname "$0")" && pwd)
seconds=${PROOF_SECONDS:-1800}
work=$(readlink -f -m "${PROOF_DIR:-build/hblock}/$number")
started=$(date +%s)

stop() {
    echo "mutant $number: NO ANSWER ($1)"
    exit 2
}

for tool in yosys yosys-abc python3 patch timeout; do
    command -v "$tool" > /dev/null || stop "no $tool on PATH"
done
python3 -c 'import numpy' 2> /dev/null || stop "python3 has no numpy"
[ -f "$design" ] || stop "no design description $design"
[ -f "$patch" ] || stop "no patch $patch"

rm -rf "$work"
mkdir -p "$work/gold" "$work/gate/src" "$work/check"

# ----------------------------------------------------------------------------
# Sources of both sides
# ----------------------------------------------------------------------------

read_design() {
    python3 - "$design" "$1" << 'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
value = design.get(sys.argv[2], [])
print(" ".join(value) if isinstance(value, list) else value)
EOF
}
top=$(read_design top) || stop "cannot read $design"
files=$(read_design files)
includes=$(read_design inc)
macros=$(read_design macros)
[ -n "$top" ] && [ -n "$files" ] || stop "$design names no top or no files"

for macro in $macros; do
    grep -q "^module $macro " "$here/mutant_block_macros.v" || stop "no proof model of macro $macro"
done

# The patch names files relative to the folder of the design description
root=$(dirname "$design")
for file in $files; do
    [ -f "$file" ] || stop "no source $file"
    mkdir -p "$work/gate/src/$(dirname "$file")"
    cp "$file" "$work/gate/src/$file"
done
patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d "$work/gate/src/$root" -i "$(readlink -f "$patch")" \
    > "$work/gate/patch.log" 2>&1 || { cat "$work/gate/patch.log"; stop "the patch does not apply"; }
changed=0
for file in $files; do
    cmp -s "$file" "$work/gate/src/$file" || changed=1
done
[ $changed -eq 1 ] || stop "the patch changes none of the design's files"

gate_cell=
if grep -q '\bsg13g2_slgcp_1\b' $files; then
    gate_cell=$root/tb/cells/sg13g2_slgcp_1.v
    [ -f "$gate_cell" ] || gate_cell=tb/cells/sg13g2_slgcp_1.v
    [ -f "$gate_cell" ] || stop "no model of the clock gate cell"
fi

# ----------------------------------------------------------------------------
# Each side as AIGER
# ----------------------------------------------------------------------------

for side in gold gate; do
    if [ $side = gold ]; then
        side_files=$files
    else
        side_files=$(for file in $files; do printf '%s ' "$work/gate/src/$file"; done)
    fi
    YOSYS_MAX_THREADS=1 PROOF_TOP=$top PROOF_FILES=$side_files PROOF_INCLUDES=$includes \
        PROOF_GATE_CELL=$gate_cell PROOF_WORK=$work/$side \
        timeout 900 yosys -c "$here/mutant_block_proof.tcl" > "$work/$side/yosys.log" 2>&1 \
        || { grep -E 'ERROR|mutant_block_model' "$work/$side/yosys.log" | head -5; stop "the $side side does not elaborate"; }
    grep '^mutant_block_model' "$work/$side/yosys.log" | sed "s/^/$side: /"
done

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

left=$((seconds - ($(date +%s) - started)))
[ $left -gt 60 ] || stop "no time left for the proof"
status=0
timeout $((left + 60)) python3 "$here/mutant_block_check.py" \
    --gold "$work/gold/side.aig" "$work/gold/side.aim" \
    --gate "$work/gate/side.aig" "$work/gate/side.aim" \
    --work "$work/check" --seconds "$left" || status=$?
elapsed=$(($(date +%s) - started))

case $status in
    0) echo "mutant $number: EQUAL, no output of $top can show it ($elapsed s)" ;;
    1) echo "mutant $number: DIFFERENT, an output of $top shows it ($elapsed s)" ;;
    *) echo "mutant $number: NO ANSWER, still undecided after $elapsed s"; status=2 ;;
esac
exit $status
