# ============================================================================
# sdc_unconstrained.sdc : constraints that leave an output untimed
# ============================================================================

source flow/constraints/hawkmoth_ec.sdc

# Deliberate fault: the cancelled-sample strobe loses its output delay
unset_output_delay -clock clk [get_ports out_valid]
