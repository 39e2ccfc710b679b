#!/bin/sh
# ============================================================================
# mutant_unit_proof.sh : eqcheck of one mutated module alone
# ============================================================================
#
# tools/mutant_unit_proof.sh NUMBER UNIT DESIGN [PATCH] applies PATCH
# (tests/cases/mutant_NUMBER.patch by default) to a copy of the RTL that
# DESIGN lists, and proves module UNIT against the same module unmutated.
# Exit 0 only when eqcheck proves both directions.
set -eu

[ $# -ge 3 ] || { echo "usage: $0 NUMBER UNIT DESIGN [PATCH]"; exit 5; }
number=$1
unit=$2
design=$3
patch=${4:-tests/cases/mutant_$number.patch}
threads=${MUTANT_THREADS:-4}
budget=${MUTANT_BUDGET_S:-1800}
job_template="$(dirname "$0")/eqcheck/job.yaml"

for file in "$patch" "$design" "$job_template"; do
    [ -f "$file" ] || { echo "mutant $number, unit $unit: no $file"; exit 5; }
done
for tool in gatesyn eqcheck patch python3; do
    command -v "$tool" > /dev/null || { echo "mutant $number, unit $unit: no $tool on PATH"; exit 5; }
done
: "${MUTANT_DIR:?}" "${SLOW_CELL_LIB:?}" "${SLOW_MACRO_LIBS:?}" "${SDC_FILE:?}" "${TECH_LEF:?}" "${CELL_LEF:?}" "${MACRO_LEFS:?}"

# eqcheck refuses paths through a link and inputs in its own folder
work=$(readlink -f -m "$MUTANT_DIR")/$number-$unit
rm -rf "$work"
mkdir -p "$work"

# Paths of the RTL as listed, and as they sit below the folder of DESIGN
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
root=$(dirname "$design")
libraries=$(for lib in $SLOW_CELL_LIB $SLOW_MACRO_LIBS; do printf "'%s', " "$lib"; done)

# ----------------------------------------------------------------------------
# Copies of the RTL
# ----------------------------------------------------------------------------

# A macro acts on its other pins only while A_MEN is high, and on A_DIN and
# A_BM only in a write. Both sides gate those pins the same way, so that
# eqcheck, which compares a box at its pins, does not stop at an address
# that changes while the macro is idle. A unit without a macro is not
# changed by it.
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
    grep -q 'A_MEN' "$1.gated" || { echo "mutant $number, unit $unit: no macro in $1"; exit 5; }
    mv "$1.gated" "$1"
}

for side in unmutated mutant; do
    for file in $rtl; do
        local_path=${file#"$root"/}
        mkdir -p "$work/$side/$(dirname "$local_path")"
        cp "$file" "$work/$side/$local_path"
    done
done
patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d "$work/mutant" -i "$(readlink -f "$patch")"
for side in unmutated mutant; do
    gate_macro_pins "$work/$side/rtl/ec_sram_512x32.sv"
    gate_macro_pins "$work/$side/rtl/ec_sram_256x48.sv"
done

# ----------------------------------------------------------------------------
# Reference and netlist of each side
# ----------------------------------------------------------------------------

# The chip's SDC names ports that a unit lacks, which synthesis only warns of
for side in unmutated mutant; do
    files=$(for file in $rtl; do printf '%s ' "$work/$side/${file#"$root"/}"; done)
    gatesyn ref --top "$unit" --lib "$SLOW_CELL_LIB" $(for lib in $SLOW_MACRO_LIBS; do printf -- '--lib %s ' "$lib"; done) \
        --findings "$work/$side/ref.findings" -o "$work/$side/ref.v" $files > "$work/$side/ref.log" 2>&1 \
        || { tail -20 "$work/$side/ref.log"; echo "mutant $number, unit $unit: no reference of the $side side"; exit 5; }
    mkdir -p "$work/$side/synth"
    TOP=$unit SYNTH_DIR="$work/$side/synth" RTL_FILES="$files" SYNTH_THREADS=$threads \
        gatesyn tools/synth.tcl > "$work/$side/synth/synth.log" 2>&1 \
        || { tail -20 "$work/$side/synth/synth.log"; echo "mutant $number, unit $unit: no netlist of the $side side"; exit 5; }
done
cmp -s "$work/unmutated/ref.v" "$work/mutant/ref.v" && { echo "mutant $number, unit $unit: the patch leaves the unit's reference unchanged"; exit 5; }

# ----------------------------------------------------------------------------
# Job of the unit
# ----------------------------------------------------------------------------

# The chip's job, with the unit as top, this run's budget and threads, and
# its clocks, resets and constants cut down to the unit's own inputs
inputs=$(sed -n 's/^ *input \(\[[^]]*\] \)\{0,1\}\([A-Za-z_][A-Za-z0-9_$]*\);$/\2/p' "$work/unmutated/ref.v" | tr '\n' ' ')
[ -n "$inputs" ] || { echo "mutant $number, unit $unit: no inputs in $work/unmutated/ref.v"; exit 5; }

awk -v inputs=" $inputs " -v unit="$unit" -v libraries="${libraries%, }" -v budget="$budget" -v threads="$threads" '
    function own(text, opening, closing,   body, count, items, i, name, kept) {
        body = substr(text, index(text, opening) + 1)
        sub("\\" closing ".*$", "", body)
        count = split(body, items, / *, */)
        kept = ""
        for (i = 1; i <= count; i++) {
            name = items[i]
            sub(/:.*$/, "", name)
            gsub(/[ '"'"']/, "", name)
            if (index(inputs, " " name " "))
                kept = kept (kept == "" ? "" : ", ") items[i]
        }
        return kept
    }
    /^verilog_design[12]_top: / { sub(/: .*$/, ": '"'"'" unit "'"'"'") }
    /^liberty_files: /          { sub(/LIBERTY_FILES/, libraries) }
    /^budget_wall_s: /          { $0 = "budget_wall_s: " budget }
    /^threads: /                { $0 = "threads: " threads }
    /^clock: / {
        kept = own($0, "[", "]")
        if (kept == "") { print "no clock of the job is an input"; exit 3 }
        $0 = "clock: [" kept "]"
    }
    /^reset: / {
        kept = own($0, "{", "}")
        if (kept == "") { print "no reset of the job is an input"; exit 3 }
        $0 = "reset: {" kept "}"
    }
    /^constants: / {
        kept = own($0, "{", "}")
        if (kept == "") next
        $0 = "constants: {" kept "}"
    }
    { print }
    END { print "trace_vcd: '"'"'difference.vcd'"'"'" }
' "$job_template" > "$work/job.yaml" || { cat "$work/job.yaml"; echo "mutant $number, unit $unit: job not derived"; exit 5; }

grep -q "^verilog_design2_top: '$unit'\$" "$work/job.yaml" || { echo "mutant $number, unit $unit: job has another top"; exit 5; }
grep -q "^budget_wall_s: $budget\$" "$work/job.yaml" || { echo "mutant $number, unit $unit: job has no budget"; exit 5; }
grep -q "^liberty_files: \['$SLOW_CELL_LIB'" "$work/job.yaml" || { echo "mutant $number, unit $unit: job has no cell library"; exit 5; }
grep -E '^(clock|reset|constants): ' "$work/job.yaml" | sed "s/^/mutant $number, unit $unit: job /"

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
    cp "$work/$candidate/synth/$unit.v" "$folder/in/net.v"
    cp -r "$work/$candidate/synth/stages" "$folder/in/stages"
    cp "$work/job.yaml" "$folder/job.yaml"
    status=0
    start=$(date +%s)
    (cd "$folder" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
    echo "mutant $number, unit $unit, golden $golden, candidate $candidate: eqcheck exit $status after $(($(date +%s) - start)) s"
    grep -E 'Found difference|Verdict' "$folder/eqcheck.log" || tail -5 "$folder/run.log"
    return $status
}

status=0
prove unmutated mutant || status=$?
if [ "$status" -eq 0 ]; then
    prove mutant unmutated || status=$?
fi
case $status in
    0) echo "mutant $number, unit $unit: equal to the unmutated unit in both directions" ;;
    1) echo "mutant $number, unit $unit: NOT EQUAL to the unmutated unit" ;;
    *) echo "mutant $number, unit $unit: NOT PROVED (eqcheck exit $status), still a survivor" ;;
esac
exit "$status"
