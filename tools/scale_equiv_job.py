# ============================================================================
# scale_equiv_job.py : eqcheck job for the cut patch against its target
# ============================================================================
# The target netlist (golden) and the patched netlist (candidate) are
# compared register by register, with scan_en low and scan_out taken off
# both copies beforehand.

import sys

top, threads, libraries = sys.argv[1], sys.argv[2], sys.argv[3:]

print("input_paths: ['in/target.v', 'in/patched.v']")
print("verilog_design1_top: '%s'" % top)
print("verilog_design2_top: '%s'" % top)
print("liberty_files: [" + ", ".join("'%s'" % library for library in libraries) + "]")
print("registers: paired")
print("clock: ['clk']")
print("constants: {scan_en: 0}")
print("max_reported_differences: 1000")
print("threads: %s" % threads)
print("budget_wall_s: 900")
print("report_json: 'report.json'")
print("log_file: 'equiv.log'")
