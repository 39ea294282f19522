#!/usr/bin/env python3
# ============================================================================
# outline.py : outline, aspect ratio and utilization of the placed block
# ============================================================================
import argparse

from checks_common import (failed, figure, is_physical_only, kit_lefs, level_setting, passed,
                           read_def, read_lef_masters, run_guarded)

ASPECT_RATIO = 1.3
WIDTH_STEP_UM = 0.432
HEIGHT_STEP_UM = 2.16
UTILIZATION_TARGET_PCT = 53.0

# The outline is sized from the synthesized cell area, which placement then
# grows and shrinks by a point or two, so the check accepts the target
# within this band.
UTILIZATION_BAND_PCT = 2.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="DEF of the first placement")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro not in the kit")
    args = parser.parse_args()

    outline = level_setting("outline").split()
    if len(outline) != 2:
        failed(f"cannot run: the level outline '{' '.join(outline)}' is not W H in um")
    outline_width, outline_height = (float(value) for value in outline)
    design = read_def(args.def_file)
    masters, sites = read_lef_masters(kit_lefs() + args.lef)
    dbu = design["dbu"]

    # Die
    x0, y0, x1, y1 = design["die"]
    width = (x1 - x0) / dbu
    height = (y1 - y0) / dbu
    print(f"die {width:.3f} x {height:.3f} um")

    # Core from the rows
    if not design["rows"]:
        failed("cannot run: the DEF has no rows")
    site_names = {row["site"] for row in design["rows"]}
    missing = [s for s in site_names if s not in sites]
    if missing:
        failed(f"cannot run: no LEF for sites {' '.join(missing)}")
    core = [None, None, None, None]
    for row in design["rows"]:
        site_width, site_height = sites[row["site"]]
        right = row["x"] + row["count_x"] * max(row["step_x"], round(site_width * dbu))
        top = row["y"] + (row["count_y"] - 1) * row["step_y"] + round(site_height * dbu)
        core[0] = row["x"] if core[0] is None else min(core[0], row["x"])
        core[1] = row["y"] if core[1] is None else min(core[1], row["y"])
        core[2] = right if core[2] is None else max(core[2], right)
        core[3] = top if core[3] is None else max(core[3], top)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    main_site = "asap7sc7p5t" if "asap7sc7p5t" in sites else sorted(site_names)[0]
    site_width = sites[main_site][0]

    # Placed area
    # Cells and taps count, fill and decap do not; macros are LEF class BLOCK.
    cell_area = 0.0
    macro_area = 0.0
    unplaced = []
    unknown = set()
    for component in design["components"]:
        master = component["master"]
        if master not in masters:
            unknown.add(master)
            continue
        if component["status"] == "UNPLACED":
            unplaced.append(component["name"])
        w, h, kind = masters[master]
        if kind.startswith("BLOCK") or kind.startswith("RING"):
            macro_area += w * h
        elif not is_physical_only(master) or master.startswith("TAPCELL"):
            cell_area += w * h
    if unknown:
        failed(f"cannot run: no LEF for masters {' '.join(sorted(unknown)[:5])}")
    if unplaced:
        failed(f"{len(unplaced)} instances are not placed, first {unplaced[0]}")
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"core {core_area:.1f} um2, cells {cell_area:.1f} um2, macros {macro_area:.1f} um2")

    # Figures
    ratio = width / height
    height_steps = height / HEIGHT_STEP_UM
    figure("outline_width_um", round(width, 3))
    figure("outline_height_um", round(height, 3))
    figure("outline_ratio", round(ratio, 4))
    figure("utilization_pct", round(utilization, 2))

    # Limits
    misses = []
    if (x1 - x0, y1 - y0) != (round(outline_width * dbu), round(outline_height * dbu)):
        misses.append(f"die {width:.3f} x {height:.3f} um is not the level outline "
                      f"{outline_width:.3f} x {outline_height:.3f} um")
    # The floorplan keeps the width on a common multiple of the site and the
    # vertical track pitch, so it may lie up to half that step from 1.3 H
    ratio_error = abs(width - ASPECT_RATIO * height)
    if ratio_error > WIDTH_STEP_UM / 2 + 1e-9:
        misses.append(f"width is {ratio_error:.3f} um from {ASPECT_RATIO} x height "
                      f"(half a {WIDTH_STEP_UM} um width step is allowed)")
    if abs(height_steps - round(height_steps)) > 1e-6:
        misses.append(f"height {height:.3f} um is not a multiple of {HEIGHT_STEP_UM} um")
    if abs(utilization - UTILIZATION_TARGET_PCT) > UTILIZATION_BAND_PCT:
        misses.append(f"utilization {utilization:.2f}% is outside "
                      f"{UTILIZATION_TARGET_PCT:.0f} +- {UTILIZATION_BAND_PCT:.0f}%")
    if misses:
        failed("; ".join(misses))
    passed(f"level outline, ratio {ratio:.4f} within half a width step of {ASPECT_RATIO}, height "
           f"{round(height_steps)} x {HEIGHT_STEP_UM} um, utilization {utilization:.2f}%")


run_guarded(main)
