# ============================================================================
# bbrx.toml : sign-off configuration of the flat block
# ============================================================================

include = "signoff/bbrx.limits.toml"
design  = "design.json"

[files]
synth = "build/results/ihp-sg13g2/bbrx/base/1_2_yosys.v"
odb   = "build/results/ihp-sg13g2/bbrx/base/6_final.odb"
gds   = "build/results/ihp-sg13g2/bbrx/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/bbrx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/bbrx_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
