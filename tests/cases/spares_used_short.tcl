# ============================================================================
# spares_used_short.tcl : a used spare gate left off the fix's list
# ============================================================================

set spares_used [lrange $spares_used 1 end]
