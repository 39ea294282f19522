#!/usr/bin/env python3
# ============================================================================
# eco_points.py : changed endpoints from an eqcheck report
# ============================================================================
# eqcheck compares the patched netlist (golden) with the start netlist
# (candidate), register by register. Its diagnosis lists each compare point
# whose function differs. They are written one a line as 'pin INSTANCE PIN'
# or 'port NAME' for scripts/eco_patch.py. A report that is not a finished
# comparison, a list shorter than the count found, or a point of a kind not
# listed here stops the script.

import json
import sys

report_path, out_path = sys.argv[1], sys.argv[2]
report = json.load(open(report_path))

if report.get("verdict") == "EQUIVALENT":
    points = []
elif report.get("verdict") != "NOT-EQUIVALENT" or "diagnosis" not in report:
    sys.exit(f"eco_points: {report_path} holds no finished comparison (verdict {report.get('verdict')})")
else:
    diagnosis = report["diagnosis"]
    # The diagnosis sweeps the points that agree within its own time, and
    # leaves the rest undecided: from 0 to 27,617 of 27,900 on the same
    # netlists, with the machine more or less busy. The list is the patch's
    # starting set, not a proof. The screen after the patch step compares
    # every endpoint, and the sign-off's equivalence check proves the ECO
    # netlist against the patched one, so an endpoint that the list missed
    # fails there.
    if diagnosis.get("undecided", 0):
        print(f"eco_points: note: {diagnosis['undecided']} points left undecided by the diagnosis")
    if len(diagnosis["failing"]) != diagnosis["failing_found"]:
        sys.exit("eco_points: the report lists fewer failing points than it found")
    pins = {"data": "D", "enable": "ENA"}
    points = []
    for item in diagnosis["failing"]:
        name = item["golden"]
        if ":" in name:
            inst, kind = name.rsplit(":", 1)
            if kind not in pins:
                sys.exit(f"eco_points: point {name} is of a kind this script does not read")
            points.append(f"pin {inst} {pins[kind]}")
        elif "/" in name:
            inst, pin = name.rsplit("/", 1)
            points.append(f"pin {inst} {pin}")
        else:
            points.append(f"port {name}")
    for item in diagnosis.get("unmatched", []):
        print(f"eco_points: {item['design']} register {item['register']} unpaired ({item['cause']})")

with open(out_path, "w") as out:
    out.write("".join(line + "\n" for line in sorted(set(points))))
print(f"eco_points: {len(set(points))} changed endpoints")
