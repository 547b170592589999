# ============================================================================
# eco_limits_loose.sdc  Bad input: production constraints with base margins
# ============================================================================

# Deliberate fault for the production limits check: the base file alone,
# so hold uncertainty stays at 40 ps and the transition limit at 1.2 ns.
source [file join [file dirname [info script]] .. .. constraints func.sdc]
