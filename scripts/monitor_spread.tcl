# ============================================================================
# monitor_spread.tcl : arrival spread of the monitor bits at the synchronizers
# ============================================================================
# Run in openroad with the level setting. CHECK_DEF names the placed or
# routed DEF. With CHECK_SPEF_SLOW and CHECK_SPEF_FAST the sign-off
# parasitics are read, otherwise they are estimated from the placement.

set limit_ps 30.0
set kit      $::env(FLOW_HOME)/platforms/asap7

proc env_or_empty {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

proc measure {} {
  global limit_ps kit

  source flow/level.tcl
  set prefix [level prefix]
  set monitor_pins [list ${prefix}u_margin_monitor/code\[*\] ${prefix}u_margin_monitor/strobe]

  # --------------------------------------------------------------------------
  # Inputs
  # --------------------------------------------------------------------------
  set def_file   [env_or_empty CHECK_DEF]
  set spef_slow  [env_or_empty CHECK_SPEF_SLOW]
  set spef_fast  [env_or_empty CHECK_SPEF_FAST]
  if {$def_file eq "" || ![file readable $def_file]} {
    error "missing DEF '$def_file'"
  }
  if {($spef_slow eq "") != ($spef_fast eq "")} {
    error "give both CHECK_SPEF_SLOW and CHECK_SPEF_FAST, or neither"
  }
  foreach spef [list $spef_slow $spef_fast] {
    if {$spef ne "" && ![file readable $spef]} {
      error "missing SPEF '$spef'"
    }
  }

  # --------------------------------------------------------------------------
  # Views
  # --------------------------------------------------------------------------
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef [glob $kit/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
  }
  foreach ram {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
    read_lef $kit/lef/$ram.lef
  }
  read_lef views/margin_monitor.lef

  define_corners slow fast
  foreach {corner tag suffix} {slow SS ss fast FF ff} {
    foreach vt {RVT LVT SLVT} {
      foreach {family release} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty -corner $corner [glob $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${release}.lib*]
      }
    }
    foreach ram {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
      read_liberty -corner $corner $kit/lib/NLDM/$ram.lib
    }
    read_liberty -corner $corner views/margin_monitor_$suffix.lib
  }
  read_def $def_file

  # The chip's sensor grid sets the monitor's centre at 35% of W and 60% of H
  set block [ord::get_db_block]
  set monitor [$block findInst ${prefix}u_margin_monitor]
  if {$monitor eq "NULL"} {
    error "no instance ${prefix}u_margin_monitor in $def_file"
  }
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set box [$monitor getBBox]
  puts [format "monitor centre %.3f, %.3f um, 35%% W and 60%% H at %.3f, %.3f um" \
          [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
          [expr {0.35 * [$die dx] / $dbu}] [expr {0.60 * [$die dy] / $dbu}]]

  # --------------------------------------------------------------------------
  # Parasitics
  # --------------------------------------------------------------------------
  if {$spef_slow ne ""} {
    read_spef -corner slow $spef_slow
    read_spef -corner fast $spef_fast
    puts "parasitics: $spef_slow (slow), $spef_fast (fast)"
  } else {
    source $kit/setRC.tcl
    estimate_parasitics -placement
    puts "ESTIMATE: no routed design given, so parasitics are estimated from the placement of $def_file"
  }

  # --------------------------------------------------------------------------
  # First stages
  # --------------------------------------------------------------------------
  # The monitor's Liberty has no arcs, so its outputs are made startpoints
  # of a virtual clock. Each must reach exactly one register, its first
  # synchronizer stage in u_monitor_if.
  set sources [get_pins $monitor_pins]
  if {[llength $sources] != 13} {
    error "found [llength $sources] monitor output pins, expected 13"
  }
  create_clock -name monitor_virtual -period 10000
  set_input_delay 0 -clock monitor_virtual $sources

  set stages {}
  foreach source $sources {
    set ends [get_fanout -from $source -endpoints_only -flat]
    set names [lmap end $ends {get_full_name $end}]
    if {[llength $ends] != 1} {
      error "[get_full_name $source] reaches [llength $ends] endpoints: $names"
    }
    if {![string match "${prefix}u_monitor_if*" [lindex $names 0]]} {
      error "[get_full_name $source] ends at $names, outside ${prefix}u_monitor_if"
    }
    lappend stages $source [lindex $ends 0]
  }

  # --------------------------------------------------------------------------
  # Arrivals
  # --------------------------------------------------------------------------
  # The spread takes both edges of every bit, because a code bit and the
  # strobe can move in opposite directions.
  set worst 0.0
  foreach corner {slow fast} {
    set arrivals {}
    foreach {source end} $stages {
      foreach edge {rise fall} {
        set paths [find_timing_paths -from $source -${edge}_to $end -corner $corner \
                     -path_delay max -unconstrained]
        if {[llength $paths] != 1} {
          error "no $edge path from [get_full_name $source] to [get_full_name $end] at $corner"
        }
        set arrival [expr {[[lindex $paths 0] data_arrival_time] * 1e12}]
        lappend arrivals $arrival
        puts [format "%-5s %-26s %-4s %-60s %8.2f ps" $corner [get_full_name $source] $edge \
                [get_full_name $end] $arrival]
      }
    }
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set spread [expr {$high - $low}]
    puts [format "FIGURE monitor_spread_%s_ps %.2f" $corner $spread]
    set worst [expr {max($worst, $spread)}]
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[catch {measure} result]} {
  puts "FAIL cannot run: $result"
  exit 1
}
puts [format "FIGURE monitor_spread_ps %.2f" $result]
if {$result > $limit_ps} {
  puts [format "FAIL arrival spread %.2f ps is above %.0f ps" $result $limit_ps]
  exit 1
}
puts [format "PASS arrival spread %.2f ps is at most %.0f ps" $result $limit_ps]
exit 0
