# ============================================================================
# equiv_job.py : eqcheck job for the placed netlist against the RTL
# ============================================================================

import os
import sys

folder, top, threads, libraries = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]

print("input_paths:")
print("  - ['in/ref.v', 'in/ref.v.boxes']")
print("  - ['in/placed.v', 'in/ref.v.boxes']")
print("verilog_design1_top: '%s'" % top)
print("verilog_design2_top: '%s'" % top)
print("liberty_files: [" + ", ".join("'%s'" % library for library in libraries) + "]")
print("mode: replace")
print("golden_x: free")
print("coarse_cells: true")
print("clock: ['clk']")
print("constants: {scan_en: 0}")
print("hints: ['in/stages']")

# Keys that the synthesis hints ask for, such as the reading of inferred
# clock gates
hints = os.path.join(folder, "in", "stages", "hints.lec")
if os.path.exists(hints):
    for line in open(hints):
        if line.startswith("# the job needs "):
            print(line[len("# the job needs "):].strip())
print("threads: %s" % threads)
print("budget_wall_s: 900")
print("report_json: 'report.json'")
