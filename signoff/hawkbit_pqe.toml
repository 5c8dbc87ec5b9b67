# ============================================================================
# hawkbit_pqe.toml : sign-off configuration of the flat block
# ============================================================================

include = "signoff/hawkbit_pqe.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/hawkbit_pqe.v"
odb   = "build/flow/final/hawkbit_pqe.odb"
gds   = "build/flow/final/hawkbit_pqe.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hawkbit_pqe.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hawkbit_pqe.sdc"]

# ----------------------------------------------------------------------------
# Scan, added by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"
