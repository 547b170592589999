# ============================================================================
# warrigal_enc_eco_power_idle.toml  Production power, idle drain window
# ============================================================================

include = ["signoff/warrigal_enc.limits.toml", "signoff/warrigal_enc_eco_common.toml"]

# The link phase's closing drain and the first latency probe's opening
# drain, clk cycles 1340 to 1371, with no transfer on any port. The bench
# drives random data on the column buses while valid is low, so the
# column-port slots and the buffer write registers still toggle.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = 10042.5
to_ns    = 10282.5
