# ============================================================================
# scale_slack.tcl : slack into the registers of the scale patch
# ============================================================================
foreach lib $::env(CBS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CBS_NETLIST)
link_design $::env(CBS_TOP)
read_sdc $::env(CBS_SDC)
read_spef $::env(CBS_SPEF)

# Registers whose next state the patch changes
set prefix $::env(CBS_PREFIX)
set groups [list \
  error  [list "${prefix}u_ingress.err_valid_q*" "${prefix}u_ingress.err_code_q*"] \
  queue  [list "${prefix}u_ingress.u_job_queue.*"] \
  commit [list "${prefix}u_ingress.fill_select_q*" "${prefix}u_ingress.bank_in_use_q*" "${prefix}u_ingress.outstanding_q*"]]

set delay $::env(CBS_PATH_DELAY)
foreach {group patterns} $groups {
  set pins [get_pins -quiet [lmap pattern $patterns { format "%s/D" $pattern }]]
  if {[llength $pins] == 0} {
    puts "Scale slack: no D pins in group $group"
    exit 1
  }
  set path [find_timing_paths -to $pins -path_delay $delay]
  if {[llength $path] == 0} {
    puts "Scale slack: no $delay path into group $group"
    exit 1
  }
  puts [format "Scale slack: %-6s %s %8.1f ps over %d D pins, from %s" $group $delay \
    [get_property $path slack] [llength $pins] [get_full_name [get_property $path startpoint]]]
}
