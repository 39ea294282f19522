# ============================================================================
# path_dump.tcl : failing endpoints, port paths and SLVT share
# ============================================================================
# Writes the worst setup path to every endpoint below $slack_max ps, then the
# worst setup path from or to every signal port: start, end and slack in ps.
# scripts/path_classes.py sorts them into the classes of the closure plan.

proc dump_paths {file slack_max} {
  set out [open $file w]
  foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
                  -slack_max $slack_max -sort_by_slack] {
    puts $out [format "endpoint %s %s %.1f" [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set clock_ports [lmap source [get_property [all_clocks] sources] { get_full_name $source }]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -path_delay max -from $port -group_path_count 1]
    } else {
      set paths [find_timing_paths -path_delay max -to $port -group_path_count 1]
    }
    foreach path $paths {
      puts $out [format "port %s %s %.1f" [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
  close $out
}

# Share of SLVT among the standard cells
proc slvt_share {stage} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  puts [format "%s: SLVT %d of %d cells (%.2f%%)" $stage $slvt $cells [expr {100.0 * $slvt / $cells}]]
}
