# ============================================================================
# warrigal_enc.toml  Sign-off configuration of the base revision
# ============================================================================

include = "signoff/warrigal_enc.limits.toml"
design  = "design.json"

# Stage whose layout is judged: final, or place for a look before routing
[vars]
stage = "final"

[files]
synth = "build/synth/warrigal_enc.v"
def   = "build/flow/$stage.def"
gds   = "build/flow/$stage.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan and crossings
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["func"]
reason = "both resets come from outside the block with no relation to clk, and each passes a two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["shift"]
reason = "in test mode the synchronizers are bypassed, so the resets are driven by the tester like any other input"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
