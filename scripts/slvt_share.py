#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : share of SLVT cells among the standard cells
# ============================================================================
import argparse

from checks_common import (failed, figure, is_physical_only, is_standard_cell, level_setting, passed,
                           read_def, read_netlist, run_guarded)

LIMIT_PCT = 35.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or routed DEF, or a structural Verilog netlist")
    parser.add_argument("--top", help="top module of a netlist, by default the level's")
    args = parser.parse_args()

    # Masters by instance
    if args.design.endswith(".def"):
        masters = [c["master"] for c in read_def(args.design)["components"]]
    else:
        netlist = read_netlist(args.design, args.top or level_setting("top"))
        masters = [i["master"] for i in netlist["instances"]]
    if not masters:
        failed(f"cannot run: no instances in {args.design}")

    # Counting rule
    # Standard cells are the kit's (names ending _ASAP7_75t_R, _L, _SL or
    # _SRAM) less fill, tap and decap cells, which carry no logic. Macros are
    # not cells. SLVT cells are those ending _SL.
    cells = [m for m in masters if is_standard_cell(m) and not is_physical_only(m)]
    if not cells:
        failed(f"cannot run: no standard cells in {args.design}")
    slvt = [m for m in cells if m.endswith("_SL")]
    share = 100.0 * len(slvt) / len(cells)

    print(f"rule: cells *_ASAP7_75t_{{R,L,SL,SRAM}} less FILLER*, TAPCELL*, DECAP*; SLVT = *_SL")
    print(f"standard cells {len(cells)}, SLVT {len(slvt)}, "
          f"physical-only {sum(is_physical_only(m) for m in masters)}, "
          f"other {len(masters) - len(cells) - sum(is_physical_only(m) for m in masters)}")
    figure("slvt_share_pct", round(share, 2))
    if share > LIMIT_PCT:
        failed(f"SLVT share {share:.2f}% is above {LIMIT_PCT:.0f}%")
    passed(f"SLVT share {share:.2f}% is at most {LIMIT_PCT:.0f}%")


run_guarded(main)
