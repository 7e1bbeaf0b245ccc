# ==========================================================================
# vte_tile.toml
# Sign-off configuration of the tile partition
# ==========================================================================

include = "signoff/vte_tile.limits.toml"
design  = "designs/vte_tile.json"
patience = 4

# ----------------------------------------------------------------- files --
[files]
synth = "build/vte_tile/synth/vte_tile.v"
def   = "build/vte_tile/finish/vte_tile.def"
gds   = "build/vte_tile/vte_tile.gds"

# ----------------------------------------------------------------- modes --
[[mode]]
name = "func"
sdc  = ["constraints/vte_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vte_tile.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/vte_tile.capture.sdc"]

# ----------------------------------------------------------------- ports --
# Every tile port is registered beside its pin, so the top gets 60% of the
# period for its own register and the wire to the pin.
[[timing.port]]
name       = "*"
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# ---------------------------------------------------------------- macros --
[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/common/fakeram7_128x64_model.sv"]

# ------------------------------------------------------------------ scan --
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# ----------------------------------------------------------------- power --
# The MLP window of the workload run is the functional load. The SRAMs are
# charged by their kit view on each gated clock edge, so their power
# follows the measured access rate; the figures are estimates, since the
# macros have only a typical view.
[power]
workload = "test=workload"
from_ns  = "mlp_from_ns"
to_ns    = "mlp_to_ns"
