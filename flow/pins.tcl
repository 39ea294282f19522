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

# ----------------------------------------------------------------------------
# Pins of a base level
# ----------------------------------------------------------------------------
# A grade that must fit its base level's slot (CBS_PINS_OF, the base level's
# pin table written by scripts/pin_table.py) takes every pin's layer and
# centre from that table, so its sides and order are the base level's. The
# pins are placed and fixed here, and the pin placer leaves them.
if {[info exists ::env(CBS_PINS_OF)] && $::env(CBS_PINS_OF) ne ""} {
  set table [open $::env(CBS_PINS_OF)]
  set sizes [dict create]
  set placed 0
  while {[gets $table line] >= 0} {
    if {[regexp {Every pin is ([0-9.]+) x ([0-9.]+) um on (M\d)} $line -> width height layer]} {
      dict set sizes $layer [list $width $height]
    }
    if {![regexp {^(\S+)\s+(input|output)\s+(M\d)\s+([0-9.]+)\s+([0-9.]+)\s*$} $line -> name direction layer x y]} continue
    if {![dict exists $sizes $layer]} {
      utl::error FLW 940 "pins: no pin size for $layer before pin $name in $::env(CBS_PINS_OF)"
    }
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 941 "pins: $name of $::env(CBS_PINS_OF) is no port of [$block getName]"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [dict get $sizes $layer]
    incr placed
  }
  close $table
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$placed != $signals} {
    utl::error FLW 942 "pins: $placed pins placed from $::env(CBS_PINS_OF), the block has $signals signal ports"
  }
  puts "Pins: $placed pins placed as in $::env(CBS_PINS_OF)"
}
