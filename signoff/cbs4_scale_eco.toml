# ============================================================================
# cbs4_scale_eco.toml : sign-off of the metal-only scale-check revision
# ============================================================================
include = "signoff/cbs4_scale_eco.limits.toml"
design  = "designs/cbs4_scale_eco.json"

# ----------------------------------------------------------------------------
# Layout results
# ----------------------------------------------------------------------------
# The scale check made in the metal and via layers of the spare-cell base.
# files.synth is the synthesized netlist of the rank and scale patched RTL,
# which the ECO netlist must equal.
[vars]
layout = "build/cbs4_scale_eco/final"

[files]
synth = "build/cbs4_scale_eco/synth/cbs4_top.v"
def   = "$layout/cbs4_top.def"
gds   = "$layout/cbs4_top.gds"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Static drop at SS, the corner of the targets. The chip's bumps feed the M9
# straps: each rail has a bump every 50 um in x and y, with VSS offset from
# VDD by 25 um in both, and a 16 um pad. Feed points lie every 4 um along
# each strap of the rail under a pad. The three-lane block's bump array,
# redrawn over this outline by the same rule: written by flow/ir_sources.py
# from the final DEF of cbs4, whose outline and grid the revision keeps.
[power]
mode   = "func"
corner = "SS"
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

# ----------------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------------
# The revision is a metal-only ECO on the final layout of cbs4_rank_spare,
# which make rebuilds from its committed sources. Every cell, its place and
# the fill stay, and only the changed nets are routed, on M2 to M5.
[frozen]
start  = "build/cbs4_rank_spare/final/cbs4_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M1", "V5", "V6", "V7", "V8", "M6", "M7", "M8", "M9"]
reason = "metal-only ECO of the zero-scale check on the spare-cell base: spares are reconnected and the changed nets routed on M2 to M5"
# except list: written by scripts/eco_frozen.py (make eco-frozen)
# 43 nets whose V1 vias are new, gone or moved on their pins. Each
# via's M1 enclosure lies inside the pin's own M1, so the M1 mask is
# unchanged (scripts/held_layers.py); the sign-off counts such a via as M1.
except = [
  "_015297_",
  "_048941_",
  "scale_any_0_0",
  "scale_any_0_1",
  "scale_any_0_2",
  "scale_any_0_3",
  "scale_any_0_4",
  "scale_any_1_0",
  "scale_any_1_1",
  "scale_any_1_2",
  "scale_any_1_3",
  "scale_any_1_4",
  "scale_any_2_0",
  "scale_any_2_1",
  "scale_any_2_2",
  "scale_any_2_3",
  "scale_any_2_4",
  "scale_any_3_0",
  "scale_any_3_1",
  "scale_any_3_2",
  "scale_any_3_3",
  "scale_any_3_4",
  "scale_code_0_hold",
  "scale_code_1_hold",
  "scale_code_2_hold",
  "scale_code_3_hold",
  "scale_commit_zero",
  "scale_commit_zero_n",
  "scale_pair_01",
  "scale_pair_23",
  "scale_ready",
  "scale_ready_n",
  "scale_valid_hold",
  "scale_zero",
  "scale_zero_0_0",
  "scale_zero_0_1",
  "scale_zero_1_0",
  "scale_zero_1_1",
  "scale_zero_2_0",
  "scale_zero_2_1",
  "scale_zero_3_0",
  "scale_zero_3_1",
  "spare_035_low",
]
# end of the except list

# ----------------------------------------------------------------------------
# ECO goals
# ----------------------------------------------------------------------------
# No cell is added, removed, moved or resized. The trial of the cut patch on
# the base (specification Section 16.5) changes the pins of 130 nets: 112
# of the patch and 18 spare tie nets; 20 more are allowed for a repair with
# spares.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150

# ----------------------------------------------------------------------------
# Faults of the zero-scale check
# ----------------------------------------------------------------------------
# The mutant draws seldom land in the scale patch, so its logic is faulted
# by hand. Each patch edits the patched copy under build/cbs4_scale_eco/src,
# which the bench simulates, so no build step is needed.

# snr 3 must be refused
[[fault]]
name  = "scale_threshold_three"
patch = "tests/cases/scale_faults/threshold_three.patch"
fails = "bench"

# snr 4 must be taken
[[fault]]
name  = "scale_threshold_five"
patch = "tests/cases/scale_faults/threshold_five.patch"
fails = "bench"

# The error word must carry code 9
[[fault]]
name  = "scale_code_ten"
patch = "tests/cases/scale_faults/code_ten.patch"
fails = "bench"

# ERR_EMPTY must win over ERR_SCALE
[[fault]]
name  = "scale_before_empty"
patch = "tests/cases/scale_faults/scale_before_empty.patch"
fails = "bench"

# Every carrier's refused commit must be seen
[[fault]]
name  = "scale_carrier2_flag_low"
patch = "tests/cases/scale_faults/carrier2_flag_low.patch"
fails = "bench"

# A refused commit must queue no job
[[fault]]
name  = "scale_refused_queued"
patch = "tests/cases/scale_faults/refused_commit_queued.patch"
fails = "bench"
