# ============================================================================
# spares_tie_listed_free.tcl : a used tie low left off the fix's list
# ============================================================================

set spares_used [lsearch -all -inline -not $spares_used *_tie_lo*]
