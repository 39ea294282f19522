# ============================================================================
# placed_faults.tcl : planted faults for the placed layout checks
# ============================================================================
# Sourced by flow/placed.tcl after the placed layout is loaded. Each edit
# must show as its own fault:
#   the monitor turned by 90 degrees           macro ... has orientation R90
#   one cell's VDD pin left open               supply pin ... is not on a POWER net
#   placed_faults.sdc, read after the          ... matches nothing
#   functional constraints                     unconstrained endpoint rpt_valid

set faults_block [ord::get_db_block]

source [file join [file dirname [info script]] .. .. .. flow level.tcl]
set faults_monitor ""
foreach inst [$faults_block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq "[level prefix]u_margin_monitor"} { set faults_monitor $inst }
}
if {$faults_monitor eq ""} { error "placed faults: no [level prefix]u_margin_monitor" }
$faults_monitor setPlacementStatus PLACED
$faults_monitor setOrient R90
$faults_monitor setPlacementStatus LOCKED

foreach inst [$faults_block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

set constraint_files {constraints/cbs_func.sdc tests/cases/layout/placed_faults.sdc}
