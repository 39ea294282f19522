#!/usr/bin/env python3
# ============================================================================
# checks_slvt_heavy.py : writes a small netlist with 40% SLVT cells
# ============================================================================
import argparse

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("--top", required=True, help="module name, the level's top")
args = parser.parse_args()

# 60 cells, 24 of them SLVT, plus taps and fill that the count leaves out
flavours = ["SL"] * 24 + ["L"] * 20 + ["R"] * 16

lines = [f"module {args.top} (a, y);", "  input a;", "  output y;"]
lines += [f"  wire n{i};" for i in range(len(flavours) + 1)]
lines.append("  assign n0 = a;")
for index, flavour in enumerate(flavours):
    lines.append(f"  INVx1_ASAP7_75t_{flavour} u_inv_{index} (.A(n{index}), .Y(n{index + 1}));")
lines += [f"  TAPCELL_ASAP7_75t_R u_tap_{i} ();" for i in range(10)]
lines += [f"  FILLER_ASAP7_75t_R u_fill_{i} ();" for i in range(10)]
lines.append(f"  assign y = n{len(flavours)};")
lines.append("endmodule")

with open(args.output, "w") as stream:
    stream.write("\n".join(lines) + "\n")
