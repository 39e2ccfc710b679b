#!/bin/sh
# ============================================================================
# mutant_proof.sh : eqcheck of a mutated RTL copy against the frozen RTL
# ============================================================================
#
# tools/mutant_proof.sh NUMBER applies tests/cases/mutant_NUMBER.patch to a
# copy of the RTL. Exit 0 only when eqcheck proves both directions.
set -eu

number=$1
patch=tests/cases/mutant_$number.patch
threads=${MUTANT_THREADS:-4}
budget=${MUTANT_BUDGET_S:-1800}
[ -f "$patch" ] || { echo "mutant $number: no $patch"; exit 5; }

# eqcheck refuses paths through a link and inputs in its own folder
work=$(readlink -f -m "$MUTANT_DIR")/$number
rm -rf "$work"
mkdir -p "$work"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
libraries=$(for lib in $SLOW_CELL_LIB $SLOW_MACRO_LIBS; do printf "'%s', " "$lib"; done)

# ----------------------------------------------------------------------------
# Copies of the RTL
# ----------------------------------------------------------------------------

# A macro acts on its other pins only while A_MEN is high, and on A_DIN and
# A_BM only in a write. Both sides gate those pins the same way, so that
# eqcheck, which compares a box at its pins, does not stop at an address
# that changes while the macro is idle.
gate_macro_pins() {
    awk '
        function inner(line,   text) {
            text = line
            sub(/^ *\.A_[A-Z]+ *\(/, "", text)
            sub(/\),? *$/, "", text)
            return text
        }
        /^ *\.A_MEN *\(/ { enable = inner($0) }
        /^ *\.A_WEN *\(/ { write = inner($0) }
        /^ *\.A_(WEN|REN|ADDR|DIN|BM) +\(.*\),? *$/ {
            head = $0
            sub(/\(.*$/, "", head)
            gate = "(" enable ")"
            if ($0 ~ /\.A_(DIN|BM) /)
                gate = "(" enable ") && (" write ")"
            print head "(" gate " ? (" inner($0) ") : '"'"'0)" (($0 ~ /, *$/) ? "," : "")
            next
        }
        { print }
    ' "$1" > "$1.gated"
    grep -q 'A_MEN' "$1.gated" || { echo "mutant $number: no macro in $1"; exit 5; }
    mv "$1.gated" "$1"
}

for side in frozen mutant; do
    for file in $rtl; do
        mkdir -p "$work/$side/$(dirname "$file")"
        cp "$file" "$work/$side/$file"
    done
done
patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d "$work/mutant" -i "$(readlink -f "$patch")"
for side in frozen mutant; do
    gate_macro_pins "$work/$side/rtl/ec_sram_512x32.sv"
    gate_macro_pins "$work/$side/rtl/ec_sram_256x48.sv"
done

# ----------------------------------------------------------------------------
# Reference and netlist of each side
# ----------------------------------------------------------------------------

for side in frozen mutant; do
    files=$(for file in $rtl; do printf '%s ' "$work/$side/$file"; done)
    gatesyn ref --top "$TOP" --lib "$SLOW_CELL_LIB" $(for lib in $SLOW_MACRO_LIBS; do printf -- '--lib %s ' "$lib"; done) \
        --findings "$work/$side/ref.findings" -o "$work/$side/ref.v" $files > "$work/$side/ref.log" 2>&1 \
        || { tail -20 "$work/$side/ref.log"; exit 5; }
    mkdir -p "$work/$side/synth"
    SYNTH_DIR="$work/$side/synth" RTL_FILES="$files" SYNTH_THREADS=$threads \
        gatesyn tools/synth.tcl > "$work/$side/synth/synth.log" 2>&1 \
        || { tail -20 "$work/$side/synth/synth.log"; exit 5; }
done

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# Mode replace is one way, so each side is the golden once
prove() {
    golden=$1
    candidate=$2
    folder="$work/$golden-by-$candidate"
    mkdir -p "$folder/in"
    cp "$work/$golden/ref.v" "$work/$golden/ref.v.boxes" "$folder/in/"
    cp "$work/$candidate/synth/$TOP.v" "$folder/in/net.v"
    cp -r "$work/$candidate/synth/stages" "$folder/in/stages"
    # The project's job for the layout netlist, with this run's budget and
    # threads; the RTL copies have no scan, so nothing is held constant
    sed -e "s|LIBERTY_FILES|${libraries%, }|" \
        -e "s|^budget_wall_s: .*|budget_wall_s: $budget|" \
        -e "s|^threads: .*|threads: $threads|" \
        -e '/^constants: /d' \
        "$(dirname "$0")/eqcheck/job.yaml" > "$folder/job.yaml"
    echo "trace_vcd: 'difference.vcd'" >> "$folder/job.yaml"
    grep -q "^budget_wall_s: $budget\$" "$folder/job.yaml" || { echo "mutant $number: job has no budget"; exit 5; }
    grep -q "^liberty_files: \['$SLOW_CELL_LIB'" "$folder/job.yaml" || { echo "mutant $number: job has no cell library"; exit 5; }
    status=0
    (cd "$folder" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
    echo "mutant $number, golden $golden, candidate $candidate: eqcheck exit $status"
    grep -E 'Found difference|Verdict' "$folder/eqcheck.log" || tail -5 "$folder/run.log"
    return $status
}

status=0
prove frozen mutant || status=$?
if [ "$status" -eq 0 ]; then
    prove mutant frozen || status=$?
fi
case $status in
    0) echo "mutant $number: equal to the frozen RTL in both directions" ;;
    1) echo "mutant $number: NOT EQUAL to the frozen RTL" ;;
    *) echo "mutant $number: NOT PROVED (eqcheck exit $status), still a survivor" ;;
esac
exit "$status"
