# ============================================================================
# serow_mxu.toml    Sign-off configuration of the engine top
# ============================================================================

include  = "signoff/serow_mxu.limits.toml"
design   = "designs/serow_mxu.json"
patience = 4

[files]
synth = "build/serow_mxu/synth.v"
odb   = "build/serow_mxu/6_final.odb"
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
gds  = "build/mxu_tile/final.gds"
lib  = { slow = "build/mxu_tile/views/mxu_tile_ss.lib", typical = "build/mxu_tile/views/mxu_tile_tt.lib", fast = "build/mxu_tile/views/mxu_tile_ff.lib" }

# ---- Port budgets beyond the specification's -------------------------------

[[timing.port]]
name      = ["out_active"]
output_ns = [0.0, 0.40]
load_ff   = 5.0

# The consumer's credit returns with the output interface's timing
[[timing.port]]
name      = ["out_credit"]
input_ns  = [0.0, 0.50]

# Scan: chain 19 shifts on ring_clk and has the ring's 5 ns budgets
[[timing.port]]
name      = ["scan_in"]
input_ns  = [0.0, 0.50]

[[timing.port]]
name      = ["scan_out"]
output_ns = [0.0, 0.40]
load_ff   = 5.0

# ---- Scan ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "the flow swaps flops to scan flops and stitches the chains after placement"

# ---- Crossings ---------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["acknowledge_reg", "request_reg", "u_config_ring.g_status_sync[*].u_sync.data_in_reg"]
reason = "the update's request and acknowledge and the compute status bits, each through a two-flop mxu_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_compute_reset_sync.stage_first_reg", "u_compute_reset_sync.stage_second_reg"]
reason = "asynchronous assertion, released through the compute domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.stage_first_reg", "u_ring_reset_sync.stage_second_reg"]
reason = "asynchronous assertion, released through the ring domain's reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["shadow[*]_reg"]
reason = "the shadow holds still from the update until the acknowledge, and the compute side copies it only on the synchronized rising request"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
reason = "in functional mode scan_en holds every chain in capture, and a scan input reaches only scan data pins (make check-scan-ports)"

# ---- Power -----------------------------------------------------------------
# Supply feed points at the die's bumps: VDD at (25 + 50i, 25 + 50j) um and
# VSS at (50 + 50i, 50 + 50j) um, each bump a 16 um pad over the M9 straps
# of its net. The lists were written by flow/top/pdn.tcl from the built
# grid (build/serow_mxu/reports/bumps.toml) and copied here.

[power]
sources.VDD = [["M9", 18.026, 20.000], ["M9", 18.026, 25.000], ["M9", 18.026, 30.000], ["M9", 24.026, 20.000], ["M9", 24.026, 25.000], ["M9", 24.026, 30.000], ["M9", 30.026, 20.000], ["M9", 30.026, 25.000], ["M9", 30.026, 30.000], ["M9", 72.026, 20.000], ["M9", 72.026, 25.000], ["M9", 72.026, 30.000], ["M9", 78.026, 20.000], ["M9", 78.026, 25.000], ["M9", 78.026, 30.000], ["M9", 120.026, 20.000], ["M9", 120.026, 25.000], ["M9", 120.026, 30.000], ["M9", 126.026, 20.000], ["M9", 126.026, 25.000], ["M9", 126.026, 30.000], ["M9", 132.026, 20.000], ["M9", 132.026, 25.000], ["M9", 132.026, 30.000], ["M9", 168.026, 20.000], ["M9", 168.026, 25.000], ["M9", 168.026, 30.000], ["M9", 174.026, 20.000], ["M9", 174.026, 25.000], ["M9", 174.026, 30.000], ["M9", 180.026, 20.000], ["M9", 180.026, 25.000], ["M9", 180.026, 30.000], ["M9", 222.026, 20.000], ["M9", 222.026, 25.000], ["M9", 222.026, 30.000], ["M9", 228.026, 20.000], ["M9", 228.026, 25.000], ["M9", 228.026, 30.000], ["M9", 18.026, 70.000], ["M9", 18.026, 75.000], ["M9", 18.026, 80.000], ["M9", 24.026, 70.000], ["M9", 24.026, 75.000], ["M9", 24.026, 80.000], ["M9", 30.026, 70.000], ["M9", 30.026, 75.000], ["M9", 30.026, 80.000], ["M9", 72.026, 70.000], ["M9", 72.026, 75.000], ["M9", 72.026, 80.000], ["M9", 78.026, 70.000], ["M9", 78.026, 75.000], ["M9", 78.026, 80.000], ["M9", 120.026, 70.000], ["M9", 120.026, 75.000], ["M9", 120.026, 80.000], ["M9", 126.026, 70.000], ["M9", 126.026, 75.000], ["M9", 126.026, 80.000], ["M9", 132.026, 70.000], ["M9", 132.026, 75.000], ["M9", 132.026, 80.000], ["M9", 168.026, 70.000], ["M9", 168.026, 75.000], ["M9", 168.026, 80.000], ["M9", 174.026, 70.000], ["M9", 174.026, 75.000], ["M9", 174.026, 80.000], ["M9", 180.026, 70.000], ["M9", 180.026, 75.000], ["M9", 180.026, 80.000], ["M9", 222.026, 70.000], ["M9", 222.026, 75.000], ["M9", 222.026, 80.000], ["M9", 228.026, 70.000], ["M9", 228.026, 75.000], ["M9", 228.026, 80.000], ["M9", 18.026, 120.000], ["M9", 18.026, 125.000], ["M9", 18.026, 130.000], ["M9", 24.026, 120.000], ["M9", 24.026, 125.000], ["M9", 24.026, 130.000], ["M9", 30.026, 120.000], ["M9", 30.026, 125.000], ["M9", 30.026, 130.000], ["M9", 72.026, 120.000], ["M9", 72.026, 125.000], ["M9", 72.026, 130.000], ["M9", 78.026, 120.000], ["M9", 78.026, 125.000], ["M9", 78.026, 130.000], ["M9", 120.026, 120.000], ["M9", 120.026, 125.000], ["M9", 120.026, 130.000], ["M9", 126.026, 120.000], ["M9", 126.026, 125.000], ["M9", 126.026, 130.000], ["M9", 132.026, 120.000], ["M9", 132.026, 125.000], ["M9", 132.026, 130.000], ["M9", 168.026, 120.000], ["M9", 168.026, 125.000], ["M9", 168.026, 130.000], ["M9", 174.026, 120.000], ["M9", 174.026, 125.000], ["M9", 174.026, 130.000], ["M9", 180.026, 120.000], ["M9", 180.026, 125.000], ["M9", 180.026, 130.000], ["M9", 222.026, 120.000], ["M9", 222.026, 125.000], ["M9", 222.026, 130.000], ["M9", 228.026, 120.000], ["M9", 228.026, 125.000], ["M9", 228.026, 130.000], ["M9", 18.026, 170.000], ["M9", 18.026, 175.000], ["M9", 18.026, 180.000], ["M9", 24.026, 170.000], ["M9", 24.026, 175.000], ["M9", 24.026, 180.000], ["M9", 30.026, 170.000], ["M9", 30.026, 175.000], ["M9", 30.026, 180.000], ["M9", 72.026, 170.000], ["M9", 72.026, 175.000], ["M9", 72.026, 180.000], ["M9", 78.026, 170.000], ["M9", 78.026, 175.000], ["M9", 78.026, 180.000], ["M9", 120.026, 170.000], ["M9", 120.026, 175.000], ["M9", 120.026, 180.000], ["M9", 126.026, 170.000], ["M9", 126.026, 175.000], ["M9", 126.026, 180.000], ["M9", 132.026, 170.000], ["M9", 132.026, 175.000], ["M9", 132.026, 180.000], ["M9", 168.026, 170.000], ["M9", 168.026, 175.000], ["M9", 168.026, 180.000], ["M9", 174.026, 170.000], ["M9", 174.026, 175.000], ["M9", 174.026, 180.000], ["M9", 180.026, 170.000], ["M9", 180.026, 175.000], ["M9", 180.026, 180.000], ["M9", 222.026, 170.000], ["M9", 222.026, 175.000], ["M9", 222.026, 180.000], ["M9", 228.026, 170.000], ["M9", 228.026, 175.000], ["M9", 228.026, 180.000], ["M9", 18.026, 220.000], ["M9", 18.026, 225.000], ["M9", 18.026, 230.000], ["M9", 24.026, 220.000], ["M9", 24.026, 225.000], ["M9", 24.026, 230.000], ["M9", 30.026, 220.000], ["M9", 30.026, 225.000], ["M9", 30.026, 230.000], ["M9", 72.026, 220.000], ["M9", 72.026, 225.000], ["M9", 72.026, 230.000], ["M9", 78.026, 220.000], ["M9", 78.026, 225.000], ["M9", 78.026, 230.000], ["M9", 120.026, 220.000], ["M9", 120.026, 225.000], ["M9", 120.026, 230.000], ["M9", 126.026, 220.000], ["M9", 126.026, 225.000], ["M9", 126.026, 230.000], ["M9", 132.026, 220.000], ["M9", 132.026, 225.000], ["M9", 132.026, 230.000], ["M9", 168.026, 220.000], ["M9", 168.026, 225.000], ["M9", 168.026, 230.000], ["M9", 174.026, 220.000], ["M9", 174.026, 225.000], ["M9", 174.026, 230.000], ["M9", 180.026, 220.000], ["M9", 180.026, 225.000], ["M9", 180.026, 230.000], ["M9", 222.026, 220.000], ["M9", 222.026, 225.000], ["M9", 222.026, 230.000], ["M9", 228.026, 220.000], ["M9", 228.026, 225.000], ["M9", 228.026, 230.000], ["M9", 18.026, 270.000], ["M9", 18.026, 275.000], ["M9", 18.026, 280.000], ["M9", 24.026, 270.000], ["M9", 24.026, 275.000], ["M9", 24.026, 280.000], ["M9", 30.026, 270.000], ["M9", 30.026, 275.000], ["M9", 30.026, 280.000], ["M9", 72.026, 270.000], ["M9", 72.026, 275.000], ["M9", 72.026, 280.000], ["M9", 78.026, 270.000], ["M9", 78.026, 275.000], ["M9", 78.026, 280.000], ["M9", 120.026, 270.000], ["M9", 120.026, 275.000], ["M9", 120.026, 280.000], ["M9", 126.026, 270.000], ["M9", 126.026, 275.000], ["M9", 126.026, 280.000], ["M9", 132.026, 270.000], ["M9", 132.026, 275.000], ["M9", 132.026, 280.000], ["M9", 168.026, 270.000], ["M9", 168.026, 275.000], ["M9", 168.026, 280.000], ["M9", 174.026, 270.000], ["M9", 174.026, 275.000], ["M9", 174.026, 280.000], ["M9", 180.026, 270.000], ["M9", 180.026, 275.000], ["M9", 180.026, 280.000], ["M9", 222.026, 270.000], ["M9", 222.026, 275.000], ["M9", 222.026, 280.000], ["M9", 228.026, 270.000], ["M9", 228.026, 275.000], ["M9", 228.026, 280.000]]
sources.VSS = [["M9", 45.026, 45.000], ["M9", 45.026, 50.000], ["M9", 45.026, 55.000], ["M9", 51.026, 45.000], ["M9", 51.026, 50.000], ["M9", 51.026, 55.000], ["M9", 57.026, 45.000], ["M9", 57.026, 50.000], ["M9", 57.026, 55.000], ["M9", 93.026, 45.000], ["M9", 93.026, 50.000], ["M9", 93.026, 55.000], ["M9", 99.026, 45.000], ["M9", 99.026, 50.000], ["M9", 99.026, 55.000], ["M9", 105.026, 45.000], ["M9", 105.026, 50.000], ["M9", 105.026, 55.000], ["M9", 147.026, 45.000], ["M9", 147.026, 50.000], ["M9", 147.026, 55.000], ["M9", 153.026, 45.000], ["M9", 153.026, 50.000], ["M9", 153.026, 55.000], ["M9", 195.026, 45.000], ["M9", 195.026, 50.000], ["M9", 195.026, 55.000], ["M9", 201.026, 45.000], ["M9", 201.026, 50.000], ["M9", 201.026, 55.000], ["M9", 207.026, 45.000], ["M9", 207.026, 50.000], ["M9", 207.026, 55.000], ["M9", 243.026, 45.000], ["M9", 243.026, 50.000], ["M9", 243.026, 55.000], ["M9", 249.026, 45.000], ["M9", 249.026, 50.000], ["M9", 249.026, 55.000], ["M9", 255.026, 45.000], ["M9", 255.026, 50.000], ["M9", 255.026, 55.000], ["M9", 45.026, 95.000], ["M9", 45.026, 100.000], ["M9", 45.026, 105.000], ["M9", 51.026, 95.000], ["M9", 51.026, 100.000], ["M9", 51.026, 105.000], ["M9", 57.026, 95.000], ["M9", 57.026, 100.000], ["M9", 57.026, 105.000], ["M9", 93.026, 95.000], ["M9", 93.026, 100.000], ["M9", 93.026, 105.000], ["M9", 99.026, 95.000], ["M9", 99.026, 100.000], ["M9", 99.026, 105.000], ["M9", 105.026, 95.000], ["M9", 105.026, 100.000], ["M9", 105.026, 105.000], ["M9", 147.026, 95.000], ["M9", 147.026, 100.000], ["M9", 147.026, 105.000], ["M9", 153.026, 95.000], ["M9", 153.026, 100.000], ["M9", 153.026, 105.000], ["M9", 195.026, 95.000], ["M9", 195.026, 100.000], ["M9", 195.026, 105.000], ["M9", 201.026, 95.000], ["M9", 201.026, 100.000], ["M9", 201.026, 105.000], ["M9", 207.026, 95.000], ["M9", 207.026, 100.000], ["M9", 207.026, 105.000], ["M9", 243.026, 95.000], ["M9", 243.026, 100.000], ["M9", 243.026, 105.000], ["M9", 249.026, 95.000], ["M9", 249.026, 100.000], ["M9", 249.026, 105.000], ["M9", 255.026, 95.000], ["M9", 255.026, 100.000], ["M9", 255.026, 105.000], ["M9", 45.026, 145.000], ["M9", 45.026, 150.000], ["M9", 45.026, 155.000], ["M9", 51.026, 145.000], ["M9", 51.026, 150.000], ["M9", 51.026, 155.000], ["M9", 57.026, 145.000], ["M9", 57.026, 150.000], ["M9", 57.026, 155.000], ["M9", 93.026, 145.000], ["M9", 93.026, 150.000], ["M9", 93.026, 155.000], ["M9", 99.026, 145.000], ["M9", 99.026, 150.000], ["M9", 99.026, 155.000], ["M9", 105.026, 145.000], ["M9", 105.026, 150.000], ["M9", 105.026, 155.000], ["M9", 147.026, 145.000], ["M9", 147.026, 150.000], ["M9", 147.026, 155.000], ["M9", 153.026, 145.000], ["M9", 153.026, 150.000], ["M9", 153.026, 155.000], ["M9", 195.026, 145.000], ["M9", 195.026, 150.000], ["M9", 195.026, 155.000], ["M9", 201.026, 145.000], ["M9", 201.026, 150.000], ["M9", 201.026, 155.000], ["M9", 207.026, 145.000], ["M9", 207.026, 150.000], ["M9", 207.026, 155.000], ["M9", 243.026, 145.000], ["M9", 243.026, 150.000], ["M9", 243.026, 155.000], ["M9", 249.026, 145.000], ["M9", 249.026, 150.000], ["M9", 249.026, 155.000], ["M9", 255.026, 145.000], ["M9", 255.026, 150.000], ["M9", 255.026, 155.000], ["M9", 45.026, 195.000], ["M9", 45.026, 200.000], ["M9", 45.026, 205.000], ["M9", 51.026, 195.000], ["M9", 51.026, 200.000], ["M9", 51.026, 205.000], ["M9", 57.026, 195.000], ["M9", 57.026, 200.000], ["M9", 57.026, 205.000], ["M9", 93.026, 195.000], ["M9", 93.026, 200.000], ["M9", 93.026, 205.000], ["M9", 99.026, 195.000], ["M9", 99.026, 200.000], ["M9", 99.026, 205.000], ["M9", 105.026, 195.000], ["M9", 105.026, 200.000], ["M9", 105.026, 205.000], ["M9", 147.026, 195.000], ["M9", 147.026, 200.000], ["M9", 147.026, 205.000], ["M9", 153.026, 195.000], ["M9", 153.026, 200.000], ["M9", 153.026, 205.000], ["M9", 195.026, 195.000], ["M9", 195.026, 200.000], ["M9", 195.026, 205.000], ["M9", 201.026, 195.000], ["M9", 201.026, 200.000], ["M9", 201.026, 205.000], ["M9", 207.026, 195.000], ["M9", 207.026, 200.000], ["M9", 207.026, 205.000], ["M9", 243.026, 195.000], ["M9", 243.026, 200.000], ["M9", 243.026, 205.000], ["M9", 249.026, 195.000], ["M9", 249.026, 200.000], ["M9", 249.026, 205.000], ["M9", 255.026, 195.000], ["M9", 255.026, 200.000], ["M9", 255.026, 205.000], ["M9", 45.026, 245.000], ["M9", 45.026, 250.000], ["M9", 45.026, 255.000], ["M9", 51.026, 245.000], ["M9", 51.026, 250.000], ["M9", 51.026, 255.000], ["M9", 57.026, 245.000], ["M9", 57.026, 250.000], ["M9", 57.026, 255.000], ["M9", 93.026, 245.000], ["M9", 93.026, 250.000], ["M9", 93.026, 255.000], ["M9", 99.026, 245.000], ["M9", 99.026, 250.000], ["M9", 99.026, 255.000], ["M9", 105.026, 245.000], ["M9", 105.026, 250.000], ["M9", 105.026, 255.000], ["M9", 147.026, 245.000], ["M9", 147.026, 250.000], ["M9", 147.026, 255.000], ["M9", 153.026, 245.000], ["M9", 153.026, 250.000], ["M9", 153.026, 255.000], ["M9", 195.026, 245.000], ["M9", 195.026, 250.000], ["M9", 195.026, 255.000], ["M9", 201.026, 245.000], ["M9", 201.026, 250.000], ["M9", 201.026, 255.000], ["M9", 207.026, 245.000], ["M9", 207.026, 250.000], ["M9", 207.026, 255.000], ["M9", 243.026, 245.000], ["M9", 243.026, 250.000], ["M9", 243.026, 255.000], ["M9", 249.026, 245.000], ["M9", 249.026, 250.000], ["M9", 249.026, 255.000], ["M9", 255.026, 245.000], ["M9", 255.026, 250.000], ["M9", 255.026, 255.000], ["M9", 45.026, 295.000], ["M9", 45.026, 300.000], ["M9", 45.026, 305.000], ["M9", 51.026, 295.000], ["M9", 51.026, 300.000], ["M9", 51.026, 305.000], ["M9", 57.026, 295.000], ["M9", 57.026, 300.000], ["M9", 57.026, 305.000], ["M9", 93.026, 295.000], ["M9", 93.026, 300.000], ["M9", 93.026, 305.000], ["M9", 99.026, 295.000], ["M9", 99.026, 300.000], ["M9", 99.026, 305.000], ["M9", 105.026, 295.000], ["M9", 105.026, 300.000], ["M9", 105.026, 305.000], ["M9", 147.026, 295.000], ["M9", 147.026, 300.000], ["M9", 147.026, 305.000], ["M9", 153.026, 295.000], ["M9", 153.026, 300.000], ["M9", 153.026, 305.000], ["M9", 195.026, 295.000], ["M9", 195.026, 300.000], ["M9", 195.026, 305.000], ["M9", 201.026, 295.000], ["M9", 201.026, 300.000], ["M9", 201.026, 305.000], ["M9", 207.026, 295.000], ["M9", 207.026, 300.000], ["M9", 207.026, 305.000], ["M9", 243.026, 295.000], ["M9", 243.026, 300.000], ["M9", 243.026, 305.000], ["M9", 249.026, 295.000], ["M9", 249.026, 300.000], ["M9", 249.026, 305.000], ["M9", 255.026, 295.000], ["M9", 255.026, 300.000], ["M9", 255.026, 305.000]]
