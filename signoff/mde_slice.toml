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

# ------------------------------------------------------------------------------
# Port budgets (one set for all four placements; derived in doc/floorplan.rst)
# ------------------------------------------------------------------------------

[[timing.port]]
name = ["pix_*", "res_*", "seq_*", "bnd_sp_*", "bnd_ch_*", "rst_n"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n"]
input_ns = [0.0, 2.1]
output_ns = [0.0, 2.1]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
