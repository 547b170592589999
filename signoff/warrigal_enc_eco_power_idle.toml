# ============================================================================
# warrigal_enc_eco_power_idle.toml  Production power, idle window
# ============================================================================

include = ["signoff/warrigal_enc.limits.toml", "signoff/warrigal_enc_eco_common.toml"]

# clk cycles 1133 to 1172, from the last column record of the link phase's
# events to their first readout request, the longest stretch of the
# workload run with no transfer on any port. The bench drives random data
# on the column buses while valid is low, so the column-port slots and the
# buffer write registers still toggle.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = 8490.0
to_ns    = 8790.0
