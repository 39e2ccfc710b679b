# ============================================================================
# gating.tcl : clock gating of the low-power netlist
# ============================================================================

# Registers that keep a free-running clock: the port registers, whose clock
# must arrive near the mean for the port budgets, the synchronizers and reset
# synchronizers, and both sides of the register crossing
set_clock_gating -cells sg13g2_slgcp_1 -min_bits $::env(GATE_MIN_BITS) -max_bits $::env(GATE_MAX_BITS) -except {
    u_canceller.u_rx_in.port_*
    u_canceller.u_tx_in.port_*
    u_canceller.u_subtract.out_*
    u_reg_port.reg_ack
    u_reg_port.reg_rdata*
    u_reg_port.req_level
    u_reg_port.held_*
    u_reg_port.u_reset_sync.*
    u_reg_port.u_ack_sync.*
    u_csr.ack_*
    u_csr.u_req_sync.*
    u_csr.u_reg_reset_sync.*
    u_csr.u_core_reset_sync.*
    u_core_reset.*
}
