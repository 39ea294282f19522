# ============================================================================
# drop_scan_out.py : placed netlist without scan_out, for eqcheck
# ============================================================================
# The RTL ties scan_out low and the layout wires it to the chains, so the
# equivalence check leaves the port out of both designs. The port becomes a
# wire, so its drivers stay in the netlist and drive nothing outside.

import re
import sys

source, target, top = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit("drop_scan_out: no module " + top + " in " + source)
ports = [port.strip() for port in header.group(1).split(",")]
ports = [port for port in ports if port != "scan_out"]
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

text, count = re.subn(r"\boutput(\s*\[15:0\]\s*)scan_out\s*;", r"wire\1scan_out;", text)
if count != 1:
    sys.exit("drop_scan_out: no scan_out output in " + source)

open(target, "w").write(text)
