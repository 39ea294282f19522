#!/usr/bin/env python3
# ============================================================================
# checks_scan_netlist.py : writes a small sixteen-chain scan netlist
# ============================================================================
import argparse

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("--top", required=True, help="module name, the level's top")
parser.add_argument("--fault", choices=["none", "open_enable", "sync_end", "falling_edge", "spare_chained"],
                    default="open_enable",
                    help="open_enable ties one flop's SE low; sync_end ends chain 15 on a "
                         "reset synchronizer's first stage; falling_edge makes one flop of "
                         "chain 12 a falling-edge flop, so the chain shifts one cycle short; "
                         "spare_chained names a flop of chain 3 as a spare cell's and adds a "
                         "tied spare flop outside the chains")
args = parser.parse_args()

flavours = ["R", "L", "SL"]
lines = [f"module {args.top} (clk, rst_n, scan_en, scan_in, scan_out, data_in, data_out);",
         "  input clk;", "  input rst_n;", "  input scan_en;", "  input [15:0] scan_in;",
         "  output [15:0] scan_out;", "  input data_in;", "  output data_out;"]
body = []
wire = 0


def new_net():
    global wire
    wire += 1
    lines.append(f"  wire n{wire};")
    return f"n{wire}"


# Clock gates
# Every third flop of chains 10 to 15 sits behind one of two clock gates.
# The first flops of chains 10 and 11 drive the gate enables, which makes
# the zero-delay simulation shift these chains one cycle short.
gated_clocks = [new_net() for gate in range(2)]
enables = {}

# Chain c holds 3 + c flops. Chain 4 has a buffer and chain 9 an inverter
# on its scan path. The reset synchronizer's first stage sits inside chain
# 15, or at its end for the sync_end fault.
for chain in range(16):
    previous = f"scan_in[{chain}]"
    length = 3 + chain
    for position in range(length):
        flavour = flavours[(chain + position) % 3]
        enable = "scan_en"
        if args.fault == "open_enable" and chain == 7 and position == 5:
            enable = "1'b0"
        if chain == 4 and position == 2:
            buffered = new_net()
            body.append(f"  BUFx2_ASAP7_75t_R u_scan_buf_{chain} (.A({previous}), .Y({buffered}));")
            previous = buffered
        if chain == 9 and position == 6:
            inverted = new_net()
            body.append(f"  INVx1_ASAP7_75t_{flavour} u_scan_inv_{chain} (.A({previous}), .Y({inverted}));")
            previous = inverted
        is_sync = chain == 15 and position == (length - 1 if args.fault == "sync_end" else 4)
        data = "rst_n" if is_sync else "data_in"
        name = "\\u_reset_sync.stage1_q " if is_sync else f"u_flop_{chain}_{position}"
        if args.fault == "spare_chained" and chain == 3 and position == 1:
            name = "spare_000_sdf_0"
        output = f"scan_out[{chain}]" if position == length - 1 else new_net()
        clock = gated_clocks[chain % 2] if chain >= 10 and position % 3 == 1 else "clk"
        edge = "L" if args.fault == "falling_edge" and chain == 12 and position == 6 else "H"
        body.append(f"  SDF{edge}x1_ASAP7_75t_{flavour} {name} (.D({data}), .SE({enable}), .SI({previous}), "
                    f".CLK({clock}), .QN({output}));")
        if chain in (10, 11) and position == 0:
            enables[chain - 10] = output
        previous = output
for gate, gated in enumerate(gated_clocks):
    body.append(f"  ICGx1_ASAP7_75t_R u_clock_gate_{gate} (.ENA({enables[gate]}), .SE(scan_en), .CLK(clk), "
                f".GCLK({gated}));")
body.append("  BUFx2_ASAP7_75t_R u_data_buf (.A(data_in), .Y(data_out));")
if args.fault == "spare_chained":
    low = new_net()
    body.append(f"  TIELOx1_ASAP7_75t_R spare_001_tielo (.L({low}));")
    body.append(f"  SDFHx1_ASAP7_75t_R spare_001_sdf_0 (.D({low}), .SE({low}), .SI({low}), .CLK(clk), .QN());")

with open(args.output, "w") as stream:
    stream.write("\n".join(lines + body + ["endmodule"]) + "\n")
