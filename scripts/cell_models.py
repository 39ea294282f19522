#!/usr/bin/env python3
# ============================================================================
# cell_models.py : lists the cell models that a netlist needs
# ============================================================================
import argparse
import os

from checks_common import cell_models, level_setting, read_netlist, run_guarded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module, by default the level's")
    parser.add_argument("--work", required=True, help="folder for the LVT and SLVT wrappers")
    parser.add_argument("--output", required=True, help="file list to write")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    netlist = read_netlist(args.netlist, args.top or level_setting("top"))
    masters = {i["master"] for i in netlist["instances"]}
    with open(args.output, "w") as stream:
        stream.write("\n".join(cell_models(masters, args.work)) + "\n")


run_guarded(main)
