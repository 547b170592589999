# ============================================================================
# warrigal_enc.toml  Sign-off configuration of the base revision
# ============================================================================

include = "signoff/warrigal_enc.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/warrigal_enc.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
