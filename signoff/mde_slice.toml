# ==============================================================================
# mde_slice.toml  Sign-off configuration of the hardened slice
# ==============================================================================

include = "signoff/mde_slice.limits.toml"
design  = "designs/mde_slice.json"
patience = 4

[files]
synth = "build/mde_slice/1_synth.v"
odb   = "build/mde_slice/6_final.odb"
gds   = "build/mde_slice/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mde_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mde_slice.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after synthesis; the RTL declares the ports only"
