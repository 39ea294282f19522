# ============================================================================
# pins.tcl : port sides from the data flow
# ============================================================================
# West and east pins (M4) stay in the middle band between the bank rows,
# where the west edge is free of macros. North and south pins are on M5,
# which crosses the banks.

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

set bank_height [expr {[[[ord::get_db] findMaster fakeram7_64x256] getHeight] / double($dbu)}]
set band_south [format %.3f [expr {$bank_height + 1.0}]]
set band_north [format %.3f [expr {$die_height - $bank_height - 1.0}]]

# West: Gram and configuration stream, clock and reset
set_io_pin_constraint -region left:$band_south-$band_north \
  -pin_names {clk rst_n in_valid in_first in_last in_data[*] in_ready}

# East: report stream
set_io_pin_constraint -region right:$band_south-$band_north \
  -pin_names {rpt_valid rpt_data[*] rpt_ready}

# South: monitor reading, below the monitor
set monitor_x [expr {0.35 * $die_width}]
set south_from [format %.3f [expr {$monitor_x - 15.0}]]
set south_to   [format %.3f [expr {$monitor_x + 15.0}]]
set_io_pin_constraint -region bottom:$south_from-$south_to -pin_names {mon_data[*]}

# North: scan
set_io_pin_constraint -region top:* -pin_names {scan_en scan_in[*] scan_out[*]}
