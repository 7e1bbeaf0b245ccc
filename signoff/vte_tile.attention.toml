# ==========================================================================
# vte_tile.attention.toml
# Tile power and drop in the last attention window
# ==========================================================================

include = "signoff/vte_tile.limits.toml"
name    = "vte_tile-attention"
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
# The last head's attention, where the merge unit runs beside a busy MAC
# array, is run with --only power,ir beside the MLP load of vte_tile.toml.
# Everything above this table is the same as in that file.
[power]
workload = "test=workload"
from_ns  = "attn_from_ns"
to_ns    = "attn_to_ns"
