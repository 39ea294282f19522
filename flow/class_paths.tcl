# ============================================================================
# class_paths.tcl : endpoints and port paths of one mode and corner
# ============================================================================
# Times the hand-off netlist with one SDC and one SPEF, and writes the worst
# path to every endpoint under CBS_SLACK_MAX ps and to or from every port.
source [file join [file dirname [info script]] path_dump.tcl]

foreach lib $::env(CBS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CBS_NETLIST)
link_design $::env(CBS_TOP)
read_sdc $::env(CBS_SDC)
read_spef $::env(CBS_SPEF)

dump_paths $::env(CBS_PATHS) $::env(CBS_SLACK_MAX)
