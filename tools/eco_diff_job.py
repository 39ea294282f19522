# ============================================================================
# eco_diff_job.py : eqcheck job for an ECO's netlist against its start
# ============================================================================
# Register by register, with every differing point listed, so that the
# patch step sees all changed endpoints.

import sys

top, threads, libraries = sys.argv[1], sys.argv[2], sys.argv[3:]

print("input_paths: ['in/patched.v', 'in/start.v']")
print("verilog_design1_top: '%s'" % top)
print("verilog_design2_top: '%s'" % top)
print("liberty_files: [" + ", ".join("'%s'" % library for library in libraries) + "]")
print("registers: paired")
print("clock: ['clk']")
print("max_reported_differences: 100000")
print("threads: %s" % threads)
print("budget_wall_s: 900")
print("report_json: 'report.json'")
print("log_file: 'diff.log'")
