# ============================================================================
# warrigal_enc_eco.toml  Sign-off configuration of the production ECO
# ============================================================================

include = ["signoff/warrigal_enc.limits.toml", "signoff/warrigal_enc_eco_common.toml"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
to_ns    = "power_end_ns"
