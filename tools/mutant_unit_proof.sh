#!/bin/sh
# ============================================================================
# mutant_unit_proof.sh : eqcheck of one mutated module alone
# ============================================================================
#
# tools/mutant_unit_proof.sh NUMBER UNIT DESIGN [PATCH] applies PATCH
# (tests/cases/mutant_NUMBER.patch by default) to a copy of the RTL that
# DESIGN lists, and proves module UNIT against the same module unmutated,
# with tools/unit_proof.sh. Exit 0 only when eqcheck proves both directions.
set -eu

[ $# -ge 3 ] || { echo "usage: $0 NUMBER UNIT DESIGN [PATCH]"; exit 5; }
: "${MUTANT_DIR:?}"

UNIT_PROOF_DIR=$MUTANT_DIR UNIT_PROOF_THREADS=${MUTANT_THREADS:-4} UNIT_PROOF_BUDGET_S=${MUTANT_BUDGET_S:-1800} \
    exec "$(dirname "$0")/unit_proof.sh" "mutant-$1" "$2" "$3" "$3" "${4:-tests/cases/mutant_$1.patch}"
