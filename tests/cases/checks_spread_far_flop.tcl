# ============================================================================
# checks_spread_far_flop.tcl : moves one monitor first stage to the die's edge
# ============================================================================
# Run in openroad with CHECK_DEF (a placed DEF), CHECK_OUT and the level
# setting. Writes spread_far.def there, with the first stage of code[5]
# moved to the far side of the die.

set kit_lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit_lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef [glob $kit_lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach ram {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
  read_lef $kit_lef/$ram.lef
}
read_lef views/margin_monitor.lef
read_def $::env(CHECK_DEF)
source flow/level.tcl

# ----------------------------------------------------------------------------
# Trace code[5] to its register
# ----------------------------------------------------------------------------
# Follow the net through combinational cells until a cell with a clock pin.
set block [ord::get_db_block]
set net [[[$block findInst [level prefix]u_margin_monitor] findITerm code\[5\]] getNet]
set stage ""
while {$stage eq ""} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      set stage $inst
      break
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set next [$output getNet]
      }
    }
  }
  if {$stage eq ""} {
    if {$next eq ""} {
      error "code\[5\] reaches no register"
    }
    set net $next
  }
}

# ----------------------------------------------------------------------------
# Move it
# ----------------------------------------------------------------------------
lassign [$stage getOrigin] x y
set die [$block getDieArea]
if {$x - [$die xMin] > [$die xMax] - $x} {
  set far_x [expr {[$die xMin] + 1080}]
} else {
  set far_x [expr {[$die xMax] - 3240}]
}
$stage setOrigin $far_x $y
puts "moved [$stage getName] from ($x, $y) to ($far_x, $y)"
write_def $::env(CHECK_OUT)/spread_far.def
