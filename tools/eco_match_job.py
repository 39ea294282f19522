# ============================================================================
# eco_match_job.py : eqcheck job proving an ECO patch's functional matches
# ============================================================================
# Both designs are the module 'cones': the patched netlist's net and the
# start block's net of every match as output match_N, over the registers,
# macros and ports as inputs. Every differing output is listed.

import sys

threads, libraries = sys.argv[1], sys.argv[2:]

print("input_paths: ['in/golden.v', 'in/candidate.v']")
print("verilog_design1_top: 'cones'")
print("verilog_design2_top: 'cones'")
print("liberty_files: [" + ", ".join("'%s'" % library for library in libraries) + "]")
print("max_reported_differences: 100000")
print("threads: %s" % threads)
print("budget_wall_s: 600")
print("report_json: 'report.json'")
print("log_file: 'match.log'")
