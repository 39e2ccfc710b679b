# ============================================================================
# sdc_unmatched.sdc : constraints with an exception that names nothing
# ============================================================================

source flow/constraints/hawkmoth_ec.sdc

# Deliberate fault: no register of this name exists, so the layout must stop
set_false_path -to [get_pins u_csr.no_such_register/D]
