# ============================================================================
# worst_paths.tcl : worst paths of one mode and corner
# ============================================================================
# Times the hand-off netlist with one SDC and one SPEF, and writes the worst
# path to each endpoint, worst first: start, end and slack in ps.
source [file join [file dirname [info script]] level.tcl]

foreach lib $::env(CBS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CBS_NETLIST)
link_design [level top]
read_sdc $::env(CBS_SDC)
read_spef $::env(CBS_SPEF)

set out [open $::env(CBS_PATHS) w]
set paths [find_timing_paths -path_delay $::env(CBS_PATH_DELAY) -group_path_count $::env(CBS_PATH_COUNT) \
             -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  puts $out [format "%s %s %.1f" [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $out
