#!/usr/bin/env python3
# ============================================================================
# checks_outline_square.py : writes a small placed DEF with a square die
# ============================================================================
import argparse

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("--good", action="store_true", help="a 1.3 to 1 die instead")
args = parser.parse_args()

# Sizes in nm (DEF units of 1000 per um)
height = 2160 * 10 if args.good else 2160 * 12
width = round(height * 1.3 / 54) * 54 if args.good else height
site_width, row_height = 54, 270
flop_area = 1080 * 270
monitor_area = 10000 * 8000

# Flops to reach 53% of the die with the monitor
flops = round((0.53 * width * height - monitor_area) / flop_area)

lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN cbs_top ;",
         "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;"]
for row in range(height // row_height):
    orient = "FS" if row % 2 else "N"
    lines.append(f"ROW ROW_{row} asap7sc7p5t 0 {row * row_height} {orient} "
                 f"DO {width // site_width} BY 1 STEP {site_width} 0 ;")
lines.append(f"COMPONENTS {flops + 1} ;")
lines.append("- u_margin_monitor margin_monitor + FIXED ( 2160 2160 ) N ;")
per_row = (width - 14000) // 1080
for index in range(flops):
    x = 14000 + (index % per_row) * 1080
    y = (index // per_row) * row_height
    lines.append(f"- u_flop_{index} DFFHQNx1_ASAP7_75t_R + PLACED ( {x} {y} ) N ;")
lines += ["END COMPONENTS", "END DESIGN"]

with open(args.output, "w") as stream:
    stream.write("\n".join(lines) + "\n")
