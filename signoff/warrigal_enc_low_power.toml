# ============================================================================
# warrigal_enc_low_power.toml  Sign-off configuration of the low-power revision
# ============================================================================

include = ["signoff/warrigal_enc_low_power.limits.toml", "signoff/warrigal_enc_low_power_common.toml"]

# The locked limits fix the power run, the workload in func until
# power_end_ns, so this file names no window
