# ============================================================================
# cbs4_lp.toml : sign-off configuration of the low-power grade, flat
# ============================================================================
include = "signoff/cbs4_lp.limits.toml"
design  = "designs/cbs4_lp.json"

# ----------------------------------------------------------------------------
# Layout results
# ----------------------------------------------------------------------------
# The ECO stage extracts the routed block before the final stage with
# -D layout=build/cbs4_lp/eco/MODE (make eco).
[vars]
layout = "build/cbs4_lp/final"

[files]
synth = "build/cbs4_lp/synth/cbs4_lp_top.v"
def   = "$layout/cbs4_lp_top.def"
gds   = "$layout/cbs4_lp_top.gds"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Static drop at SS, the corner of the targets. The chip's bumps feed the M9
# straps: each rail has a bump every 50 um in x and y, with VSS offset from
# VDD by 25 um in both, and a 16 um pad. Feed points lie every 4 um along
# each strap of the rail under a pad. The bump array of cbs4 over the same
# outline: written by flow/ir_sources.py from the final DEF. The mode and
# corner of the power figures are fixed by the grade's limits.
[power]
sources.VDD = [
  ["M9",   5.320,  13.120], ["M9",   5.320,  17.120], ["M9",   5.320,  21.120], ["M9",   5.320,  25.120],
  ["M9",   5.320,  29.120], ["M9",  13.960,  13.120], ["M9",  13.960,  17.120], ["M9",  13.960,  21.120],
  ["M9",  13.960,  25.120], ["M9",  13.960,  29.120], ["M9",  57.160,  13.120], ["M9",  57.160,  17.120],
  ["M9",  57.160,  21.120], ["M9",  57.160,  25.120], ["M9",  57.160,  29.120], ["M9",  65.800,  13.120],
  ["M9",  65.800,  17.120], ["M9",  65.800,  21.120], ["M9",  65.800,  25.120], ["M9",  65.800,  29.120],
  ["M9", 109.000,  13.120], ["M9", 109.000,  17.120], ["M9", 109.000,  21.120], ["M9", 109.000,  25.120],
  ["M9", 109.000,  29.120], ["M9", 117.640,  13.120], ["M9", 117.640,  17.120], ["M9", 117.640,  21.120],
  ["M9", 117.640,  25.120], ["M9", 117.640,  29.120], ["M9", 160.840,  13.120], ["M9", 160.840,  17.120],
  ["M9", 160.840,  21.120], ["M9", 160.840,  25.120], ["M9", 160.840,  29.120], ["M9", 169.480,  13.120],
  ["M9", 169.480,  17.120], ["M9", 169.480,  21.120], ["M9", 169.480,  25.120], ["M9", 169.480,  29.120],
  ["M9", 212.680,  13.120], ["M9", 212.680,  17.120], ["M9", 212.680,  21.120], ["M9", 212.680,  25.120],
  ["M9", 212.680,  29.120], ["M9",   5.320,  63.120], ["M9",   5.320,  67.120], ["M9",   5.320,  71.120],
  ["M9",   5.320,  75.120], ["M9",   5.320,  79.120], ["M9",  13.960,  63.120], ["M9",  13.960,  67.120],
  ["M9",  13.960,  71.120], ["M9",  13.960,  75.120], ["M9",  13.960,  79.120], ["M9",  57.160,  63.120],
  ["M9",  57.160,  67.120], ["M9",  57.160,  71.120], ["M9",  57.160,  75.120], ["M9",  57.160,  79.120],
  ["M9",  65.800,  63.120], ["M9",  65.800,  67.120], ["M9",  65.800,  71.120], ["M9",  65.800,  75.120],
  ["M9",  65.800,  79.120], ["M9", 109.000,  63.120], ["M9", 109.000,  67.120], ["M9", 109.000,  71.120],
  ["M9", 109.000,  75.120], ["M9", 109.000,  79.120], ["M9", 117.640,  63.120], ["M9", 117.640,  67.120],
  ["M9", 117.640,  71.120], ["M9", 117.640,  75.120], ["M9", 117.640,  79.120], ["M9", 160.840,  63.120],
  ["M9", 160.840,  67.120], ["M9", 160.840,  71.120], ["M9", 160.840,  75.120], ["M9", 160.840,  79.120],
  ["M9", 169.480,  63.120], ["M9", 169.480,  67.120], ["M9", 169.480,  71.120], ["M9", 169.480,  75.120],
  ["M9", 169.480,  79.120], ["M9", 212.680,  63.120], ["M9", 212.680,  67.120], ["M9", 212.680,  71.120],
  ["M9", 212.680,  75.120], ["M9", 212.680,  79.120], ["M9",   5.320, 113.120], ["M9",   5.320, 117.120],
  ["M9",   5.320, 121.120], ["M9",   5.320, 125.120], ["M9",   5.320, 129.120], ["M9",  13.960, 113.120],
  ["M9",  13.960, 117.120], ["M9",  13.960, 121.120], ["M9",  13.960, 125.120], ["M9",  13.960, 129.120],
  ["M9",  57.160, 113.120], ["M9",  57.160, 117.120], ["M9",  57.160, 121.120], ["M9",  57.160, 125.120],
  ["M9",  57.160, 129.120], ["M9",  65.800, 113.120], ["M9",  65.800, 117.120], ["M9",  65.800, 121.120],
  ["M9",  65.800, 125.120], ["M9",  65.800, 129.120], ["M9", 109.000, 113.120], ["M9", 109.000, 117.120],
  ["M9", 109.000, 121.120], ["M9", 109.000, 125.120], ["M9", 109.000, 129.120], ["M9", 117.640, 113.120],
  ["M9", 117.640, 117.120], ["M9", 117.640, 121.120], ["M9", 117.640, 125.120], ["M9", 117.640, 129.120],
  ["M9", 160.840, 113.120], ["M9", 160.840, 117.120], ["M9", 160.840, 121.120], ["M9", 160.840, 125.120],
  ["M9", 160.840, 129.120], ["M9", 169.480, 113.120], ["M9", 169.480, 117.120], ["M9", 169.480, 121.120],
  ["M9", 169.480, 125.120], ["M9", 169.480, 129.120], ["M9", 212.680, 113.120], ["M9", 212.680, 117.120],
  ["M9", 212.680, 121.120], ["M9", 212.680, 125.120], ["M9", 212.680, 129.120], ["M9",   5.320, 163.120],
  ["M9",   5.320, 167.120], ["M9",   5.320, 171.120], ["M9",   5.320, 175.120], ["M9",   5.320, 179.120],
  ["M9",  13.960, 163.120], ["M9",  13.960, 167.120], ["M9",  13.960, 171.120], ["M9",  13.960, 175.120],
  ["M9",  13.960, 179.120], ["M9",  57.160, 163.120], ["M9",  57.160, 167.120], ["M9",  57.160, 171.120],
  ["M9",  57.160, 175.120], ["M9",  57.160, 179.120], ["M9",  65.800, 163.120], ["M9",  65.800, 167.120],
  ["M9",  65.800, 171.120], ["M9",  65.800, 175.120], ["M9",  65.800, 179.120], ["M9", 109.000, 163.120],
  ["M9", 109.000, 167.120], ["M9", 109.000, 171.120], ["M9", 109.000, 175.120], ["M9", 109.000, 179.120],
  ["M9", 117.640, 163.120], ["M9", 117.640, 167.120], ["M9", 117.640, 171.120], ["M9", 117.640, 175.120],
  ["M9", 117.640, 179.120], ["M9", 160.840, 163.120], ["M9", 160.840, 167.120], ["M9", 160.840, 171.120],
  ["M9", 160.840, 175.120], ["M9", 160.840, 179.120], ["M9", 169.480, 163.120], ["M9", 169.480, 167.120],
  ["M9", 169.480, 171.120], ["M9", 169.480, 175.120], ["M9", 169.480, 179.120], ["M9", 212.680, 163.120],
  ["M9", 212.680, 167.120], ["M9", 212.680, 171.120], ["M9", 212.680, 175.120], ["M9", 212.680, 179.120]
]
sources.VSS = [
  ["M9",  35.560,  38.120], ["M9",  35.560,  42.120], ["M9",  35.560,  46.120], ["M9",  35.560,  50.120],
  ["M9",  35.560,  54.120], ["M9",  44.200,  38.120], ["M9",  44.200,  42.120], ["M9",  44.200,  46.120],
  ["M9",  44.200,  50.120], ["M9",  44.200,  54.120], ["M9",  87.400,  38.120], ["M9",  87.400,  42.120],
  ["M9",  87.400,  46.120], ["M9",  87.400,  50.120], ["M9",  87.400,  54.120], ["M9", 130.600,  38.120],
  ["M9", 130.600,  42.120], ["M9", 130.600,  46.120], ["M9", 130.600,  50.120], ["M9", 130.600,  54.120],
  ["M9", 139.240,  38.120], ["M9", 139.240,  42.120], ["M9", 139.240,  46.120], ["M9", 139.240,  50.120],
  ["M9", 139.240,  54.120], ["M9", 182.440,  38.120], ["M9", 182.440,  42.120], ["M9", 182.440,  46.120],
  ["M9", 182.440,  50.120], ["M9", 182.440,  54.120], ["M9", 191.080,  38.120], ["M9", 191.080,  42.120],
  ["M9", 191.080,  46.120], ["M9", 191.080,  50.120], ["M9", 191.080,  54.120], ["M9", 234.280,  38.120],
  ["M9", 234.280,  42.120], ["M9", 234.280,  46.120], ["M9", 234.280,  50.120], ["M9", 234.280,  54.120],
  ["M9", 242.920,  38.120], ["M9", 242.920,  42.120], ["M9", 242.920,  46.120], ["M9", 242.920,  50.120],
  ["M9", 242.920,  54.120], ["M9",  35.560,  88.120], ["M9",  35.560,  92.120], ["M9",  35.560,  96.120],
  ["M9",  35.560, 100.120], ["M9",  35.560, 104.120], ["M9",  44.200,  88.120], ["M9",  44.200,  92.120],
  ["M9",  44.200,  96.120], ["M9",  44.200, 100.120], ["M9",  44.200, 104.120], ["M9",  87.400,  88.120],
  ["M9",  87.400,  92.120], ["M9",  87.400,  96.120], ["M9",  87.400, 100.120], ["M9",  87.400, 104.120],
  ["M9", 130.600,  88.120], ["M9", 130.600,  92.120], ["M9", 130.600,  96.120], ["M9", 130.600, 100.120],
  ["M9", 130.600, 104.120], ["M9", 139.240,  88.120], ["M9", 139.240,  92.120], ["M9", 139.240,  96.120],
  ["M9", 139.240, 100.120], ["M9", 139.240, 104.120], ["M9", 182.440,  88.120], ["M9", 182.440,  92.120],
  ["M9", 182.440,  96.120], ["M9", 182.440, 100.120], ["M9", 182.440, 104.120], ["M9", 191.080,  88.120],
  ["M9", 191.080,  92.120], ["M9", 191.080,  96.120], ["M9", 191.080, 100.120], ["M9", 191.080, 104.120],
  ["M9", 234.280,  88.120], ["M9", 234.280,  92.120], ["M9", 234.280,  96.120], ["M9", 234.280, 100.120],
  ["M9", 234.280, 104.120], ["M9", 242.920,  88.120], ["M9", 242.920,  92.120], ["M9", 242.920,  96.120],
  ["M9", 242.920, 100.120], ["M9", 242.920, 104.120], ["M9",  35.560, 138.120], ["M9",  35.560, 142.120],
  ["M9",  35.560, 146.120], ["M9",  35.560, 150.120], ["M9",  35.560, 154.120], ["M9",  44.200, 138.120],
  ["M9",  44.200, 142.120], ["M9",  44.200, 146.120], ["M9",  44.200, 150.120], ["M9",  44.200, 154.120],
  ["M9",  87.400, 138.120], ["M9",  87.400, 142.120], ["M9",  87.400, 146.120], ["M9",  87.400, 150.120],
  ["M9",  87.400, 154.120], ["M9", 130.600, 138.120], ["M9", 130.600, 142.120], ["M9", 130.600, 146.120],
  ["M9", 130.600, 150.120], ["M9", 130.600, 154.120], ["M9", 139.240, 138.120], ["M9", 139.240, 142.120],
  ["M9", 139.240, 146.120], ["M9", 139.240, 150.120], ["M9", 139.240, 154.120], ["M9", 182.440, 138.120],
  ["M9", 182.440, 142.120], ["M9", 182.440, 146.120], ["M9", 182.440, 150.120], ["M9", 182.440, 154.120],
  ["M9", 191.080, 138.120], ["M9", 191.080, 142.120], ["M9", 191.080, 146.120], ["M9", 191.080, 150.120],
  ["M9", 191.080, 154.120], ["M9", 234.280, 138.120], ["M9", 234.280, 142.120], ["M9", 234.280, 146.120],
  ["M9", 234.280, 150.120], ["M9", 234.280, 154.120], ["M9", 242.920, 138.120], ["M9", 242.920, 142.120],
  ["M9", 242.920, 146.120], ["M9", 242.920, 150.120], ["M9", 242.920, 154.120]
]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cbs_func.sdc"]
vars = { CBS_PERIOD = "889" }

[[mode]]
name = "shift"
sdc  = ["constraints/cbs_shift.sdc"]
vars = { CBS_PERIOD = "889" }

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
