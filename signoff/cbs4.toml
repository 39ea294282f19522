# ============================================================================
# cbs4.toml : sign-off configuration of the four-lane derivative, flat
# ============================================================================
include = "signoff/cbs4.limits.toml"
design  = "designs/cbs4.json"

# ----------------------------------------------------------------------------
# Layout results
# ----------------------------------------------------------------------------
# The ECO stage extracts the routed block before the final stage with
# -D layout=build/cbs4/eco (make eco).
[vars]
layout = "build/cbs4/final"

[files]
synth = "build/cbs4/synth/cbs4_top.v"
def   = "$layout/cbs4_top.def"
gds   = "$layout/cbs4_top.gds"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Static drop at SS, the corner of the targets. The chip's bumps feed the M9
# straps: each rail has a bump every 50 um in x and y, with VSS offset from
# VDD by 25 um in both, and a 16 um pad. Feed points lie every 4 um along
# each strap of the rail under a pad. Written by flow/ir_sources.py from the
# final DEF.
[power]
mode   = "func"
corner = "SS"
sources.VDD = []
sources.VSS = []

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
from   = ["u_cbs.u_margin_monitor/code", "u_cbs.u_margin_monitor/strobe"]
reason = "the monitor's Gray count and toggle strobe run on its own ring oscillator"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"
