# ============================================================================
# warrigal_enc_compact_m1.toml  Compact layout with lane status, metal only
# ============================================================================

include = "signoff/warrigal_enc_compact.limits.toml"
design  = "eco/lane_status/design.json"

# Folder that holds the start layout and this revision's build
[vars]
build = "build"

# The twice-patched RTL, synthesized, is the reference of the equivalence
# proof
[files]
synth = "$build/lane_status/synth/warrigal_enc.v"
def   = "$build/compact_m1/final.def"
gds   = "$build/compact_m1/final.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------

[frozen]
start  = "$build/compact/flow/final.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "the change connects spare gates of the compact layout on Metal1 to Metal4 and Via1 to Via3 alone, so every cell keeps its master and place, fill included, and the clock tree, ports, pins, outline and the wiring and grid from Via4 up stay as the start layout has them"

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
sdc  = ["constraints/func_eco.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_eco.sdc"]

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
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp*", "s_axi_rresp*"]
reason = "every AXI access gets the response OKAY, as the interface specification states"

[[allow]]
what   = "unread_input"
names  = [
    "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
    "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_wdata[4]", "s_axi_wdata[5]",
    "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[9]", "s_axi_wdata[10]",
    "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]",
    "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]",
    "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]",
    "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]",
    "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]",
    "s_axi_wdata[31]",
]
reason = "registers are word aligned, so address bits 1 and 0 are ignored, and CONTROL holds only LANE_EN in byte 0 and FORCE_RAW in byte 1"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
to_ns    = "power_end_ns"
