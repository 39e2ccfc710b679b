#!/bin/sh
# ============================================================================
# run.sh : eqcheck of the layout netlist against the RTL
# ============================================================================
set -eu

# eqcheck refuses paths through a link and inputs in its own folder
work=$(readlink -f "$EQUIV_DIR")
rm -rf "$work"/in "$work"/report.json "$work"/eqcheck.log
mkdir -p "$work"/in

# Reference: the RTL as word-level cells, without the scan outputs, which
# the layout rewires
gatesyn ref --top hawkmoth_ec --lib "$SLOW_CELL_LIB" $(for lib in $SLOW_MACRO_LIBS; do printf -- '--lib %s ' "$lib"; done) \
    --remove-port scan_out --findings "$work"/in/ref.findings -o "$work"/in/ref.v $RTL_FILES

# Candidate: the same netlist with the scan outputs as plain wires
awk '
    /^module / { in_header = 1 }
    in_header && /^ *scan_out,$/ { next }
    in_header && /\);$/ { in_header = 0 }
    /^ *output \[7:0\] scan_out;$/ { sub(/output/, "wire") }
    { print }
' "$NETLIST" > "$work"/in/net.v
grep -q '^ *wire \[7:0\] scan_out;$' "$work"/in/net.v || { echo "EQUIV FAIL: scan_out not found in $NETLIST"; exit 1; }

cp -r "$STAGES" "$work"/in/stages
libraries=$(for lib in $SLOW_CELL_LIB $SLOW_MACRO_LIBS; do printf "'%s', " "$lib"; done)
sed "s|LIBERTY_FILES|${libraries%, }|" "${EQUIV_JOB:-$(dirname "$0")/job.yaml}" > "$work"/job.yaml

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
tail -5 eqcheck.log
if [ "$status" -ne 0 ]; then
    echo "EQUIV FAIL: eqcheck exit $status (0 is equivalent, 1 not, 2 no answer)"
    exit 1
fi
echo "equiv: layout netlist equal to the RTL with scan_en 0"
