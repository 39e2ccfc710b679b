# ============================================================================
# hawkmoth_ec_narrow_lp.toml : sign-off configuration, low-power netlist, narrow outline
# ============================================================================

include = "signoff/hawkmoth_ec_narrow_lp.limits.toml"
design  = "build/lp/src/design.json"

[files]
synth = "build/lp/synth/hawkmoth_ec.v"
def   = "build/hawkmoth_ec_narrow_lp/final/hawkmoth_ec.def"
gds   = "build/hawkmoth_ec_narrow_lp/final/hawkmoth_ec.gds"

# The scan netlist of the base outline's low-power level, laid out again in
# the narrower outline
[frozen]
start  = "build/hawkmoth_ec_lp/place/hawkmoth_ec_scan.v"
keep   = ["logic", "ports"]
except = ["spare_*"]
reason = "the narrow outline reads the base's netlist as its chains were stitched, and only placement, repair and the clock tree may change it; its spare groups are added after that netlist is written, placed for this outline, and drive nothing"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# At least 10% under release 1.2's 45.5 mW on the workload, typical corner
[[goal]]
figure = "power_mw"
max = 40.9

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
