# ============================================================================
# checks_spread_small.tcl : small placed monitor and synchronizer design
# ============================================================================
# Run in openroad with CHECK_OUT set to a scratch folder and the level
# setting, whose prefix the instance names carry. Writes spread_small.v and
# spread_small.def there.

set out_dir  $::env(CHECK_OUT)
set kit_lef  $::env(FLOW_HOME)/platforms/asap7/lef
source flow/level.tcl
set prefix   [level prefix]
set top      [level top]
set monitor  [expr {$prefix eq "" ? "u_margin_monitor" : "\\${prefix}u_margin_monitor "}]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Each monitor output passes a reset gate into its first stage, as in the
# synthesized block.
set netlist [open $out_dir/spread_small.v w]
puts $netlist "module $top (clk, rst_n, enable, mon_q);"
puts $netlist "  input clk;\n  input rst_n;\n  input enable;\n  output \[12:0\] mon_q;"
puts $netlist "  wire \[12:0\] mon;\n  wire \[12:0\] gated;\n  wire \[12:0\] stage1;\n  wire \[7:0\] trim;"
puts $netlist "  assign trim = 8'b0;"
puts $netlist "  margin_monitor $monitor (.enable(enable), .trim(trim), .code(mon\[11:0\]), .strobe(mon\[12\]));"
for {set bit 0} {$bit < 13} {incr bit} {
  puts $netlist "  AND2x2_ASAP7_75t_R u_gate_$bit (.A(mon\[$bit\]), .B(rst_n), .Y(gated\[$bit\]));"
  puts $netlist "  DFFHQNx1_ASAP7_75t_R \\${prefix}u_monitor_if.sync_$bit.stage1  (.D(gated\[$bit\]), .CLK(clk), .QN(stage1\[$bit\]));"
  puts $netlist "  DFFHQNx1_ASAP7_75t_R \\${prefix}u_monitor_if.sync_$bit.stage2  (.D(stage1\[$bit\]), .CLK(clk), .QN(mon_q\[$bit\]));"
}
puts $netlist "endmodule"
close $netlist

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
read_lef $kit_lef/asap7_tech_1x_201209.lef
read_lef $kit_lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef views/margin_monitor.lef
read_verilog $out_dir/spread_small.v
link_design $top

initialize_floorplan -die_area {0 0 129.6 49.68} -core_area {0 0 129.6 49.68} -site asap7sc7p5t

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Monitor pins lie on its south edge between x = 3.6 and 6.4 um of the macro,
# so the gates and first stages sit in one row just below it.
set block [ord::get_db_block]
proc place_at {name x y} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrigin [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
}

set macro [$block findInst ${prefix}u_margin_monitor]
$macro setOrigin 27000 27000
$macro setPlacementStatus FIRM

for {set bit 0} {$bit < 13} {incr bit} {
  set x [expr {27.0 + 2.16 * $bit}]
  place_at u_gate_$bit   $x 24.3
  place_at ${prefix}u_monitor_if.sync_$bit.stage1 $x 24.03
  place_at ${prefix}u_monitor_if.sync_$bit.stage2 $x 23.76
}

write_def $out_dir/spread_small.def
