# ============================================================================
# cbs.toml : sign-off configuration of the flat block
# ============================================================================
include = "signoff/cbs.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Layout results
# ----------------------------------------------------------------------------
[files]
synth = "build/cbs/synth/cbs_top.v"
def   = "build/cbs/final/cbs_top.def"
gds   = "build/cbs/final/cbs_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cbs_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cbs_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["views/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["views/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["views/fakeram7_256x32.v"]

[[macro]]
name  = "margin_monitor"
lef   = "views/margin_monitor.lef"
lib   = { slow = "views/margin_monitor_ss.lib", typical = "views/margin_monitor_tt.lib", fast = "views/margin_monitor_ff.lib" }
model = ["views/margin_monitor_stim_pkg.sv", "views/margin_monitor.v"]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the block's reset input is asynchronous and enters a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_margin_monitor/code", "u_margin_monitor/strobe"]
reason = "the monitor's Gray count and toggle strobe run on its own ring oscillator"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"
