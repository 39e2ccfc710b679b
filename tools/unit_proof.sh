#!/bin/sh
# ============================================================================
# unit_proof.sh : eqcheck of one module between two RTL copies
# ============================================================================
#
# tools/unit_proof.sh NAME UNIT BEFORE AFTER [PATCH] proves module UNIT of
# the RTL that design file AFTER lists (with PATCH applied on top, if given)
# against the same module of the RTL that BEFORE lists. UNIT_EXTRA_FILES
# join both sides, for a top that wraps a module of the RTL. Exit 0 only
# when eqcheck proves both directions.
set -eu

[ $# -ge 4 ] || { echo "usage: $0 NAME UNIT BEFORE AFTER [PATCH]"; exit 5; }
name=$1
unit=$2
before=$3
after=$4
patch=${5:-}
threads=${UNIT_PROOF_THREADS:-4}
budget=${UNIT_PROOF_BUDGET_S:-1800}
extra_constants=${UNIT_CONSTANTS:-}
extra_files=${UNIT_EXTRA_FILES:-}
job_template="$(dirname "$0")/eqcheck/job.yaml"
label="$name, unit $unit"

for file in "$before" "$after" "$job_template" ${patch:+"$patch"} $extra_files; do
    [ -f "$file" ] || { echo "$label: no $file"; exit 5; }
done
for tool in gatesyn eqcheck patch python3; do
    command -v "$tool" > /dev/null || { echo "$label: no $tool on PATH"; exit 5; }
done
: "${UNIT_PROOF_DIR:?}" "${SLOW_CELL_LIB:?}" "${SLOW_MACRO_LIBS:?}" "${SDC_FILE:?}" "${TECH_LEF:?}" "${CELL_LEF:?}" "${MACRO_LEFS:?}"

# eqcheck refuses paths through a link and inputs in its own folder
work=$(readlink -f -m "$UNIT_PROOF_DIR")/$name-$unit
rm -rf "$work"
mkdir -p "$work"

libraries=$(for lib in $SLOW_CELL_LIB $SLOW_MACRO_LIBS; do printf "'%s', " "$lib"; done)

# Files of the RTL that a design file lists
rtl_of() {
    python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}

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
    grep -q 'A_MEN' "$1.gated" || { echo "$label: no macro in $1"; exit 5; }
    mv "$1.gated" "$1"
}

# Each side's copy keeps the paths as they sit below its design file
copy_rtl() {
    root=$(dirname "$2")
    files=""
    for file in $(rtl_of "$2"); do
        local_path=${file#"$root"/}
        mkdir -p "$work/$1/$(dirname "$local_path")"
        cp "$file" "$work/$1/$local_path"
        files="$files $work/$1/$local_path"
    done
    for file in $extra_files; do
        mkdir -p "$work/$1/extra"
        cp "$file" "$work/$1/extra/"
        files="$files $work/$1/extra/$(basename "$file")"
    done
    echo "$files" > "$work/$1/files"
}

copy_rtl before "$before"
copy_rtl after "$after"
if [ -n "$patch" ]; then
    patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d "$work/after" -i "$(readlink -f "$patch")"
fi
for side in before after; do
    gate_macro_pins "$work/$side/rtl/ec_sram_512x32.sv"
    gate_macro_pins "$work/$side/rtl/ec_sram_256x48.sv"
done

# ----------------------------------------------------------------------------
# Reference and netlist of each side
# ----------------------------------------------------------------------------

# The chip's SDC names ports that a unit lacks, which synthesis only warns of
for side in before after; do
    files=$(cat "$work/$side/files")
    gatesyn ref --top "$unit" --lib "$SLOW_CELL_LIB" $(for lib in $SLOW_MACRO_LIBS; do printf -- '--lib %s ' "$lib"; done) \
        --threads "$threads" --findings "$work/$side/ref.findings" -o "$work/$side/ref.v" $files > "$work/$side/ref.log" 2>&1 \
        || { tail -20 "$work/$side/ref.log"; echo "$label: no reference of the $side side"; exit 5; }
    mkdir -p "$work/$side/synth"
    TOP=$unit SYNTH_DIR="$work/$side/synth" RTL_FILES="$files" SYNTH_THREADS=$threads \
        gatesyn tools/synth.tcl > "$work/$side/synth/synth.log" 2>&1 \
        || { tail -20 "$work/$side/synth/synth.log"; echo "$label: no netlist of the $side side"; exit 5; }
done
cmp -s "$work/before/ref.v" "$work/after/ref.v" && { echo "$label: both sides have the same reference"; exit 5; }

# ----------------------------------------------------------------------------
# Job of the unit
# ----------------------------------------------------------------------------

# The chip's job, with the unit as top, this run's budget and threads, and
# its clocks, resets and constants cut down to the unit's own inputs.
# UNIT_CONSTANTS adds inputs that a constant of the chip reaches under
# another name.
inputs=$(sed -n 's/^ *input \(\[[^]]*\] \)\{0,1\}\([A-Za-z_][A-Za-z0-9_$]*\);$/\2/p' "$work/before/ref.v" | tr '\n' ' ')
[ -n "$inputs" ] || { echo "$label: no inputs in $work/before/ref.v"; exit 5; }
for constant in $(printf '%s' "$extra_constants" | tr ',' '\n' | sed 's/:.*$//'); do
    case " $inputs " in
        *" $constant "*) ;;
        *) echo "$label: constant $constant is not an input of the unit"; exit 5 ;;
    esac
done

awk -v inputs=" $inputs " -v unit="$unit" -v libraries="${libraries%, }" -v budget="$budget" -v threads="$threads" \
    -v extra="$extra_constants" '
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
        if (extra != "")
            kept = kept (kept == "" ? "" : ", ") extra
        if (kept == "") next
        $0 = "constants: {" kept "}"
    }
    { print }
    END { print "trace_vcd: '"'"'difference.vcd'"'"'" }
' "$job_template" > "$work/job.yaml" || { cat "$work/job.yaml"; echo "$label: job not derived"; exit 5; }

grep -q "^verilog_design2_top: '$unit'\$" "$work/job.yaml" || { echo "$label: job has another top"; exit 5; }
grep -q "^budget_wall_s: $budget\$" "$work/job.yaml" || { echo "$label: job has no budget"; exit 5; }
grep -q "^threads: $threads\$" "$work/job.yaml" || { echo "$label: job has no thread count"; exit 5; }
grep -q "^liberty_files: \['$SLOW_CELL_LIB'" "$work/job.yaml" || { echo "$label: job has no cell library"; exit 5; }
if [ -n "$extra_constants" ]; then
    grep -q "^constants: {.*$extra_constants}\$" "$work/job.yaml" || { echo "$label: job lacks $extra_constants"; exit 5; }
fi
grep -E '^(clock|reset|constants): ' "$work/job.yaml" | sed "s/^/$label: job /"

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
    echo "$label, golden $golden, candidate $candidate: eqcheck exit $status after $(($(date +%s) - start)) s"
    grep -E 'Found difference|Verdict' "$folder/eqcheck.log" || tail -5 "$folder/run.log"
    return $status
}

status=0
prove before after || status=$?
if [ "$status" -eq 0 ]; then
    prove after before || status=$?
fi
case $status in
    0) echo "$label: EQUAL in both directions" ;;
    1) echo "$label: NOT EQUAL" ;;
    *) echo "$label: NOT PROVED (eqcheck exit $status), no answer" ;;
esac
exit "$status"
