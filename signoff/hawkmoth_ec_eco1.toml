# ============================================================================
# hawkmoth_ec_eco1.toml : sign-off configuration, metal-only fix 1 on the base outline
# ============================================================================

include = "signoff/hawkmoth_ec_eco1.limits.toml"
design  = "$eco_src/design.json"

# The patched copy of revision 2 under build/; another copy can be given
# with -D eco_src=...
[vars]
eco_src = "build/eco1/src"

[files]
synth = "build/eco1/synth/hawkmoth_ec.v"
def   = "build/hawkmoth_ec_eco1/final/hawkmoth_ec.def"
gds   = "build/hawkmoth_ec_eco1/final/hawkmoth_ec.gds"

# ----------------------------------------------------------------------------
# Metal-only fix
# ----------------------------------------------------------------------------

# Metal1 to Metal3 and their vias may change; the cells, their places and
# every mask from Via3 up stay as release 1.1 has them
[frozen]
start  = "build/hawkmoth_ec/final/hawkmoth_ec.def"
keep   = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "revision 2 joins spare gates of release 1.1 to the logic by wires on Metal1 to Metal3 alone"

# The fix adds, removes, moves and resizes no cell, and reroutes the nets
# that plan section 14.2 counts
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 23

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/hawkmoth_ec.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "capture"
sdc  = ["flow/constraints/hawkmoth_ec.sdc"]
vars = { MODE = "capture" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/hawkmoth_ec.sdc"]
vars = { MODE = "shift" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched after placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Test modes first: scan_mode drives both resets straight from their ports
[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["capture", "shift"]
reason = "scan_mode bypasses both reset synchronizers, so the resets are plain inputs held by the tester"

[[crossing]]
scheme = "synchroniser"
from   = ["reg_rst_n"]
to     = ["u_csr.u_reg_reset_sync.*"]
reason = "the core side of the register handshake sees the register reset as a synchronized level"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through a two-stage reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.req_level"]
reason = "register request level, four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.ack_level"]
reason = "register acknowledge level, four-phase handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.held_write", "u_reg_port.held_addr", "u_reg_port.held_wdata"]
reason = "held by the port until the acknowledge; the core copies them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.ack_rdata"]
reason = "held by the core while its acknowledge level is high; the port takes it only after the synchronized acknowledge"
