# ==========================================================================
# vte_top.toml
# Sign-off configuration of the top level
# ==========================================================================

include = "signoff/vte_top.limits.toml"
design  = "designs/vte_top.json"
patience = 4

# ----------------------------------------------------------------- files --
[files]
synth = "build/vte_top/synth/vte_top.v"
def   = "build/vte_top/finish/vte_top.def"
gds   = "build/vte_top/vte_top.gds"

# ----------------------------------------------------------------- modes --
[[mode]]
name = "func"
sdc  = ["constraints/vte_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vte_top.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/vte_top.capture.sdc"]

# ---------------------------------------------------------------- macros --
[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/common/fakeram7_128x64_model.sv"]

[[macro]]
name = "vte_tile"
lef  = "build/vte_tile/views/vte_tile.lef"
gds  = "build/vte_tile/vte_tile.gds"
lib  = { slow = "build/vte_tile/views/vte_tile_slow.lib", fast = "build/vte_tile/views/vte_tile_fast.lib", typical = "build/vte_tile/views/vte_tile_typical.lib" }

# ------------------------------------------------------------------ scan --
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# --------------------------------------------------------------- mutants --
# The tile is hardened and signed off at its own level, where its own bench
# and mutant check cover it; here it runs as written.
[[mutants.keep]]
module = "vte_tile"
reason = "the tile is a hardened block with its own mutant check at its own level"

# ------------------------------------------------------------- crossings --
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "resets are asserted asynchronously and released through synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift", "capture"]
reason = "test mode bypasses both reset synchronizers; the tester drives the resets"
