# ==============================================================================
# mde_slice.toml  Sign-off configuration of the hardened slice
# ==============================================================================

include = ["signoff/mde_slice.limits.toml", "signoff/mde_slice.sources.toml"]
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
# Supply
# ------------------------------------------------------------------------------

# The block grid feeds the slice through its stacked vias, so the sources are
# those vias. They land on the M5 pins of the logic band wherever an M8 strap of
# the block crosses one, every other strap over the archive bus, and on the M6
# pins over the SRAM row wherever an M8 strap covers one. Each net takes the
# points of the placement with the fewest feeds of it. They stand in
# signoff/mde_slice.sources.toml, which make power-sources writes from the
# block's power grid.

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after synthesis; the RTL declares the ports only"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst"]
to     = ["u_station.u_core_reset_sync.first_stage"]
modes  = ["func"]
reason = "the ring hop watches the core's registered reset through a two-flop synchronizer, and answers a window command into a core in reset itself"

[[crossing]]
scheme = "synchroniser"
from   = ["phase"]
to     = ["u_station.u_phase0_sync.first_stage", "u_station.u_phase1_sync.first_stage"]
modes  = ["func"]
reason = "the phase field changes one bit at a time (idle, build, idle, sweep), so each bit has its own two-flop synchronizer, and the ring only reads it back as status"

[[crossing]]
scheme = "synchroniser"
from   = ["u_station.request", "u_station.u_window.acknowledge"]
to     = ["u_station.u_window.u_request_sync.first_stage", "u_station.u_acknowledge_sync.first_stage"]
modes  = ["func"]
reason = "four-phase request and acknowledge of the memory window, each caught by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_station.payload", "u_station.window_register", "u_station.window_data"]
to     = ["u_station.u_window.window_write", "u_station.u_window.window_memory",
          "u_station.u_window.window_address", "u_station.u_window.result_data"]
modes  = ["func"]
reason = "the window command, address and write data are held while request is high, and the core end loads them on the cycle that takes the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_station.u_window.result", "u_station.u_window.result_data"]
to     = ["u_station.answer_error", "u_station.answer_code", "u_station.window_data"]
modes  = ["func"]
reason = "the core end changes the result and read data only when it takes a request, and the ring hop raises the next request only after it has seen acknowledge low; the ring hop takes the result while it waits for the synchronized acknowledge, and the read data once that acknowledge has fallen with no core reset seen"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["res_data[63]"]
reason = "unused top bit of the estimate word, always 0 (Vellum-MDE Interface, section 3.1)"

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
