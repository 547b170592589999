# ============================================================================
# warrigal_enc_low_power_power_full_rate.toml  Low-power revision's power, full-rate window
# ============================================================================

include = ["signoff/warrigal_enc.limits.toml", "signoff/warrigal_enc_low_power_common.toml"]

# The bench measures the record rate over clk cycles 219 to 918 of the
# workload run. The window runs from the falling edge before the first of
# them to the falling edge after the last, 700 cycles of 7.5 ns.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = 1635.0
to_ns    = 6885.0
