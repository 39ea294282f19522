# ============================================================================
# scan_swap.tcl : replace every flip-flop by its scan twin
# ============================================================================
# DFFHQNx1..3 become SDFHx1..3 of the same threshold voltage. Both store D on
# the rising edge and drive QN, so the function is unchanged while scan_en is
# low. Instance names are kept, since equivalence pairs registers by name.
# SI stays open until the chains are stitched after global placement.

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue

  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "no scan twin for $name"
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Synthesis ties the test enable of the gates that it infers low. Every gate
# gets scan_en there, as the instantiated ones have it, so that the shift
# clock reaches every chain member. A tie cell left without loads goes.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set tie [$enable getNet]
  if {$tie eq $scan_en} continue
  $enable disconnect
  $enable connect $scan_en
  incr gates
  if {$tie eq "NULL" || [llength [$tie getITerms]] > 1} continue
  foreach iterm [$tie getITerms] {
    if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
      odb::dbNet_destroy $tie
      break
    }
  }
}
if {$gates > 0} {
  puts "Scan swap: $gates clock gates take scan_en as test enable"
}

set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} [$master getName]]} {
    puts "Storage cell without a scan twin: [$inst getName] ([$master getName])"
    incr left
  }
}
if {$left > 0} {
  utl::error FLW 912 "$left storage cells have no scan twin"
}
puts "Scan swap: $swapped flip-flops replaced by SDFH"
