#!/usr/bin/env python3
# ============================================================================
# monitor_ir.py : static IR drop at the monitor's supply pins
# ============================================================================
import argparse
import csv
import re

from checks_common import failed, figure, level_setting, passed, read_text, run_guarded

LIMIT_PCT = 2.0


def column(header, *words):
    for index, name in enumerate(header):
        if any(word in name.strip().lower() for word in words):
            return index
    return None


def monitor_voltages(path, instance, box):
    rows = list(csv.reader(read_text(path).splitlines()))
    if len(rows) < 2:
        failed(f"cannot run: {path} holds no data rows")
    header = rows[0]
    voltage_col = column(header, "voltage")
    instance_col = column(header, "instance")
    x_col = column(header, "x loc", "x")
    y_col = column(header, "y loc", "y")
    if voltage_col is None:
        failed(f"cannot run: no voltage column in {path}: {','.join(header)}")
    if instance_col is None and (box is None or x_col is None or y_col is None):
        failed(f"cannot run: {path} has no instance column, and no --box was given")

    voltages = []
    for number, row in enumerate(rows[1:], start=2):
        if not row or not "".join(row).strip():
            continue
        if len(row) != len(header):
            failed(f"cannot run: unparsed line {number} of {path}: {','.join(row)[:80]}")
        try:
            voltage = float(row[voltage_col])
        except ValueError:
            failed(f"cannot run: unparsed voltage on line {number} of {path}: {row[voltage_col]}")
        if instance_col is not None:
            if row[instance_col].strip().replace("\\", "") == instance:
                voltages.append(voltage)
        else:
            x, y = float(row[x_col]), float(row[y_col])
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                voltages.append(voltage)
    if not voltages:
        failed(f"cannot run: no node of {instance} in {path}")
    return voltages


def liberty_supply(path):
    text = read_text(path)
    match = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([\d.]+)\s*\)", text) or \
        re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    if not match:
        failed(f"cannot run: no supply voltage in {path}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vdd_csv", help="ir/VDD.voltage.csv of a sign-off run")
    parser.add_argument("vss_csv", help="ir/VSS.voltage.csv of a sign-off run")
    parser.add_argument("--instance", help="the monitor, by default u_margin_monitor with the level's prefix")
    parser.add_argument("--liberty", default="views/margin_monitor_tt.lib",
                        help="Liberty of the IR analysis corner, for the supply")
    parser.add_argument("--supply", type=float, help="supply in volts, in place of the Liberty's")
    parser.add_argument("--box", help="x0,y0,x1,y1 in um of the monitor, where the files name no instance")
    args = parser.parse_args()
    if args.instance is None:
        args.instance = level_setting("prefix") + "u_margin_monitor"

    # Supply
    if args.supply is not None:
        supply = args.supply
        print(f"supply {supply:.3f} V as given")
    else:
        supply = liberty_supply(args.liberty)
        print(f"supply {supply:.3f} V from {args.liberty}")
    box = [float(v) for v in args.box.split(",")] if args.box else None

    # Drop on each rail
    vdd = monitor_voltages(args.vdd_csv, args.instance, box)
    vss = monitor_voltages(args.vss_csv, args.instance, box)
    vdd_drop = supply - min(vdd)
    vss_rise = max(vss)
    print(f"{args.instance}: {len(vdd)} VDD nodes, lowest {min(vdd):.5f} V; "
          f"{len(vss)} VSS nodes, highest {max(vss):.5f} V")
    if min(vdd) > supply * 1.001 or vss_rise < -supply * 0.001:
        failed(f"cannot run: node voltages lie outside the rails of a {supply} V supply")

    worst_pct = 100.0 * max(vdd_drop, vss_rise) / supply
    figure("monitor_ir_vdd_mv", round(1000 * vdd_drop, 3))
    figure("monitor_ir_vss_mv", round(1000 * vss_rise, 3))
    figure("monitor_ir_pct", round(worst_pct, 3))
    if worst_pct > LIMIT_PCT:
        failed(f"drop at the monitor is {worst_pct:.3f}% of {supply} V, above {LIMIT_PCT:.0f}%")
    passed(f"drop at the monitor is {worst_pct:.3f}% of {supply} V, at most {LIMIT_PCT:.0f}%")


run_guarded(main)
