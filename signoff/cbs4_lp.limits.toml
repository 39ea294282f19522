# Ubeda-CBS four-lane low-power grade sign-off limits, from the customer's requirements
# and the grade's power goals
kind = "block"
kit = "asap7"

# planned size: twice the 47,000-cell estimate, stated for four lanes, as a ceiling
cells = 94000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# power for IR analysis, as the requirements give it; the goals below are measured
# in the functional mode at the slow corner, as the four-lane block's 96.3 mW was
[power]
mode = "func"
corner = "SS"
macro_mw = { fakeram7_64x256 = 1.5, fakeram_256x64 = 1.5, fakeram7_256x32 = 1.5, margin_monitor = 0.3 }

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# west edge: Gram and configuration stream
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# east edge: report stream
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.489]
output_ns = [0.0, 0.489]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# south edge: monitor reading
[[timing.port]]
name = "mon_*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# every other port, clock and reset included
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput: column terms per lane per cycle, from the sustained workload
[[goal]]
figure = "bench_column_rate_pct"
min = 99

# outline of the four-lane netlist: 250.128 x 192.240 um, W = 1.3 H at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 48085

# power of the sustained workload: the whole block, and its standard cells alone
[[goal]]
figure = "power_mw"
max = 55

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 19.5
