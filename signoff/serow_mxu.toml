# ============================================================================
# serow_mxu.toml    Sign-off configuration of the engine top
# ============================================================================

include  = "signoff/serow_mxu.limits.toml"
design   = "designs/serow_mxu.json"
patience = 4

[files]
synth = "build/serow_mxu/synth.v"
odb   = "build/serow_mxu/final.odb"
gds   = "build/serow_mxu/final.gds"

# ---- Modes -----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/serow_mxu/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/serow_mxu/shift.sdc"]

# ---- Macros ----------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "mxu_tile"
lef  = "build/mxu_tile/views/mxu_tile.lef"
gds  = "build/mxu_tile/views/mxu_tile.gds"
lib  = { slow = "build/mxu_tile/views/mxu_tile_ss.lib", fast = "build/mxu_tile/views/mxu_tile_ff.lib" }

# ---- Port budgets beyond the specification's -------------------------------

[[timing.port]]
name      = ["out_active"]
output_ns = [0.0, 0.40]
load_ff   = 5.0

# ---- Scan ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "the flow swaps flops to scan flops and stitches the chains after placement"
