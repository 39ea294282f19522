# ============================================================================
# scale_cut.tcl : zero-scale commit check as a cut patch
# ============================================================================

source [file join [file dirname [info script]] scale_cut_procs.tcl]
source [file join [file dirname [info script]] spare_mix.tcl]

set mode   $::env(CBS_SCALE_MODE)
set output $::env(CBS_SCALE_OUT)
file mkdir $output

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The trial reads a netlist and adds new cells; the ECO reads the base
# layout (database or DEF) and maps each gate to a spare.
foreach lib $::env(CBS_LIBS) { read_liberty $lib }
if {$mode eq "trial"} {
  foreach lef $::env(CBS_LEFS) { read_lef $lef }
  read_verilog $::env(CBS_SCALE_NETLIST)
  link_design $::env(CBS_TOP)
} elseif {$mode eq "eco" && [file extension $::env(CBS_SCALE_BASE)] eq ".def"} {
  foreach lef $::env(CBS_LEFS) { read_lef $lef }
  read_def $::env(CBS_SCALE_BASE)
} elseif {$mode eq "eco"} {
  read_db $::env(CBS_SCALE_BASE)
} else {
  utl::error FLW 985 "CBS_SCALE_MODE is $mode, not trial or eco"
}
set block [ord::get_db_block]
set db    [ord::get_db]
puts "Scale cut: [cut::index_registers $block] registers and macros"

# ----------------------------------------------------------------------------
# Error word registers and reset
# ----------------------------------------------------------------------------
# ERR_SCALE = 9 sets code bits 0 and 3 and clears bits 1 and 2
set error_code 9
set error_valid [cut::register {u_ingress\.err_valid_q(\$|$)}]
set error_next  [dict create valid [cut::pin_net $error_valid D]]
dict set error_registers valid $error_valid
for {set bit 0} {$bit < 4} {incr bit} {
  set register [cut::register "u_ingress\\.err_code_q\\\[$bit\\\](\\\$|$)"]
  dict set error_registers code_$bit $register
  dict set error_next code_$bit [cut::pin_net $register D]
}

# The reset forces err_valid low: its polarity is the one under which the
# error valid's next state is never 1
set mask      $cut::mask
set reset_q   [cut::state [cut::register {u_reset_sync\.stage2_q(\$|$)}]]
cut::forget
set valid_next [cut::value [dict get $error_next valid]]
if {($valid_next & $reset_q) == 0 && ($valid_next & ~$reset_q & $mask) != 0} {
  set reset $reset_q
} elseif {($valid_next & ~$reset_q & $mask) == 0 && ($valid_next & $reset_q) != 0} {
  set reset [expr {~$reset_q & $mask}]
} else {
  utl::error FLW 986 "the reset's polarity does not follow from the error valid's next state"
}

# ----------------------------------------------------------------------------
# Queue push, from the write pointer
# ----------------------------------------------------------------------------
# A net carries the push when the pointer's next state, with that net
# replaced by a free word, is the pointer plus that word outside reset.
set pointer  [cut::register {u_job_queue\.write_ptr_q\[0\](\$|$)}]
set queue    [regsub {write_ptr_q.*$} [cut::clean [$pointer getName]] {}]
set pointer_q {}
for {set bit 0} {$bit < 3} {incr bit} {
  set register [cut::register "u_job_queue\\.write_ptr_q\\\[$bit\\\](\\\$|$)"]
  lappend pointer_q [cut::state $register]
  lappend pointer_d [cut::pin_net $register D]
}
lassign $pointer_q p0 p1 p2
set increment [list [expr {~$p0 & $mask}] [expr {$p1 ^ $p0}] [expr {$p2 ^ ($p1 & $p0)}]]

set free [cut::word free]
set push_nets {}
for {set bit 0} {$bit < 3} {incr bit} {
  set keep [lindex $pointer_q $bit]
  set step [lindex $increment $bit]
  set found {}
  foreach candidate [lsort -integer -index 1 [cut::fanin [lindex $pointer_d $bit] 6]] {
    lassign $candidate net depth
    cut::forget
    cut::force $net $free
    set next [cut::value [lindex $pointer_d $bit]]
    foreach {sense word} [list high $free low [expr {~$free & $mask}]] {
      if {$next == (~$reset & (($word & $step) | (~$word & $keep)) & $mask)} {
        lappend found [list $net $sense $depth]
      }
    }
  }
  if {[llength $found] == 0} { utl::error FLW 987 "no net carries the push into write_ptr_q\[$bit\]" }
  lappend push_nets {*}$found
}
lassign [lindex $push_nets 0] push push_sense
puts "Scale cut: push [$push getName] (active $push_sense), driver [cut::driver_name $push]"
foreach item $push_nets {
  lassign $item net sense depth
  puts [format "Scale cut:   pointer push net %-12s active %-4s %d levels from D" [$net getName] $sense $depth]
}

# The push gate: the first gate above the push that has several inputs
set gate_net $push
set gate [[cut::driver $gate_net] getInst]
while {[llength [cut::input_nets $gate]] == 1} {
  set gate_net [lindex [cut::input_nets $gate] 0]
  set gate [[cut::driver $gate_net] getInst]
}
set terms [cut::input_nets $gate]

# The push must be the NOR of the terms: each term blocks it when high
cut::forget
set any 0
foreach term $terms {
  set word [cut::word "term:[$term getName]"]
  cut::force $term $word
  set any [expr {$any | $word}]
}
set expected [expr {~$any & $mask}]
if {$push_sense eq "low"} { set expected $any }
if {[cut::value $push] != $expected} {
  utl::error FLW 988 "push gate [cut::clean [$gate getName]] ([[$gate getMaster] getName]) is not an OR of blocking terms"
}

# The gated term reaches only the job queue and the push's own registers
set allowed {}
foreach name [cut::endpoints $push] { dict set allowed $name 1 }
set ready {}
foreach term $terms {
  set reached [cut::endpoints $term]
  set outside [lmap name $reached {
    expr {[dict exists $allowed $name] || [string first $queue $name] == 0 ? [continue] : $name}
  }]
  puts [format "Scale cut:   push term %-12s %3d loads, %4d endpoints, %3d outside the queue" \
    [$term getName] [llength [cut::loads $term]] [llength $reached] [llength $outside]]
  if {[llength $outside] == 0 && ($ready eq "" || [llength [cut::loads $term]] < [llength [cut::loads $ready]])} {
    set ready $term
  }
}
if {$ready eq ""} { utl::error FLW 989 "every term of the push also reaches registers outside the job queue" }
set other_terms [lmap term $terms { expr {$term eq $ready ? [continue] : $term} }]

# Every pointer bit's push must lie below the gated term
set below {}
foreach net [cut::fanout $ready 12] { dict set below [$net getName] 1 }
foreach item $push_nets {
  if {![dict exists $below [[lindex $item 0] getName]]} {
    utl::error FLW 990 "push net [[lindex $item 0] getName] is not reached from term [$ready getName]"
  }
}

# Registers that the commit decision reaches must all lie below a gated
# term. Queue entries behind a copy of the decision get a term of their own:
# a net that reaches only the queue and the push's registers, and that holds
# every entry it reaches when it is at its blocking value.
set affected {}
foreach term $other_terms {
  foreach name [cut::endpoints $term] {
    if {[dict exists $allowed $name] || [string first $queue $name] == 0} { dict set affected $name 1 }
  }
}
set gated [list [list $ready 1]]
set covered {}
foreach name [cut::endpoints $ready] { dict set covered $name 1 }
set missing [lmap name [dict keys $affected] { expr {[dict exists $covered $name] ? [continue] : $name} }]
while {[llength $missing]} {
  set best ""
  set candidates {}
  foreach name $missing {
    foreach item [cut::fanin [cut::pin_net [dict get $cut::registers $name] D] 4] {
      dict set candidates [[lindex $item 0] getName] [lindex $item 0]
    }
  }
  dict for {net_name net} $candidates {
    set reached [cut::endpoints $net]
    set gain 0
    set fits 1
    foreach name $reached {
      if {![dict exists $allowed $name] && [string first $queue $name] != 0} { set fits 0; break }
      if {[lsearch -exact $missing $name] >= 0} { incr gain }
    }
    if {!$fits || $gain == 0} continue
    foreach blocking {1 0} {
      cut::forget
      cut::force $net [expr {$blocking ? $mask : 0}]
      set holds 1
      foreach name $reached {
        set register [dict get $cut::registers $name]
        if {![string match "${queue}entry_q*" $name] ||
            [cut::value [cut::pin_net $register D]] != [cut::state $register]} { set holds 0; break }
      }
      if {!$holds} continue
      set score [list $gain [expr {-[llength [cut::loads $net]]}]]
      if {$best eq "" || [lindex $score 0] > [lindex $best 2 0] ||
          ([lindex $score 0] == [lindex $best 2 0] && [lindex $score 1] > [lindex $best 2 1])} {
        set best [list $net $blocking $score]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 996 "[llength $missing] registers reached by the commit decision lie below no gated term, such as [lindex $missing 0]"
  }
  lappend gated [lrange $best 0 1]
  foreach name [cut::endpoints [lindex $best 0]] { dict set covered $name 1 }
  set missing [lmap name $missing { expr {[dict exists $covered $name] ? [continue] : $name} }]
  puts "Scale cut:   copy term [[lindex $best 0] getName] blocks [lindex $best 2 0] more registers"
}
set entries [lsearch -all -inline -glob [dict keys $cut::registers] "${queue}entry_q*"]
set reached_entries [lsearch -all -inline -glob [dict keys $covered] "${queue}entry_q*"]
puts "Scale cut: [llength $gated] gated terms, [dict size $covered] registers below them,\
  [llength $reached_entries] of [llength $entries] queue entry flops"

# ----------------------------------------------------------------------------
# Decoder free term
# ----------------------------------------------------------------------------
# Out of reset and without a pending error word. The error word's set bits
# take it, so that a commit seen during reset sets nothing.
set valid_q [cut::state $error_valid]
set wanted  [expr {~$reset & ~$valid_q & $mask}]
set free_term ""
cut::forget
foreach candidate [cut::fanin [dict get $error_next valid] 3] {
  set net [lindex $candidate 0]
  if {[cut::value $net] != $wanted} continue
  if {$free_term eq "" || [llength [cut::loads $net]] < [llength [cut::loads $free_term]]} { set free_term $net }
}
if {$free_term eq ""} { utl::error FLW 991 "no net near err_valid_q holds 'out of reset and no error pending'" }
puts "Scale cut: decoder free term [$free_term getName], driver [cut::driver_name $free_term]"

# ----------------------------------------------------------------------------
# Carrier multiplexer output snr[15:2]
# ----------------------------------------------------------------------------
# The wanted word of each bit is snr_q[carrier][bit] with the carrier in
# header_q[5:4]. Of the nets with that word or its complement, the one that
# feeds the most queue entries is taken.
set carrier_0 [cut::state [cut::register {u_ingress\.header_q\[4\](\$|$)}]]
set carrier_1 [cut::state [cut::register {u_ingress\.header_q\[5\](\$|$)}]]
set select [list \
  [expr {~$carrier_0 & ~$carrier_1 & $mask}] [expr {$carrier_0 & ~$carrier_1 & $mask}] \
  [expr {~$carrier_0 & $carrier_1 & $mask}] [expr {$carrier_0 & $carrier_1}]]

proc entry_feeds {net queue} {
  set count 0
  foreach iterm [cut::loads $net] {
    set output [cut::output_net [$iterm getInst]]
    if {$output eq "NULL"} continue
    foreach name [cut::endpoints $output] {
      if {[string match "${queue}entry_q*" $name]} { incr count; break }
    }
  }
  return $count
}

set snr_bits {}
cut::forget
for {set bit 2} {$bit < 16} {incr bit} {
  set wanted 0
  set outputs {}
  for {set carrier 0} {$carrier < 4} {incr carrier} {
    set register [cut::register "u_ingress\\.snr_q\\\[$carrier\\\]\\\[$bit\\\](\\\$|$)"]
    set wanted [expr {$wanted | ([lindex $select $carrier] & [cut::state $register])}]
    foreach iterm [$register getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
    }
  }
  set best ""
  foreach start $outputs {
    foreach net [cut::fanout $start 4] {
      set value [cut::value $net]
      if {$value == $wanted} {
        set sense high
      } elseif {$value == (~$wanted & $mask)} {
        set sense low
      } else {
        continue
      }
      set score [list [entry_feeds $net $queue] [expr {-[llength [cut::loads $net]]}]]
      if {$best eq "" || [lindex $score 0] > [lindex $best 2 0] ||
          ([lindex $score 0] == [lindex $best 2 0] && [lindex $score 1] > [lindex $best 2 1])} {
        set best [list $net $sense $score]
      }
    }
  }
  if {$best eq ""} { utl::error FLW 992 "no net carries snr\[$bit\] of the carrier multiplexer" }
  lappend snr_bits [lrange $best 0 1]
  puts [format "Scale cut:   snr\[%2d\] net %-12s active %-4s %d loads, %d into queue entries" \
    $bit [[lindex $best 0] getName] [lindex $best 1] [llength [cut::loads [lindex $best 0]]] [lindex $best 2 0]]
}

# Goals of the random-state screen: a decoded commit, and a zero snr
set goals [open $output/screen_goals.txt w]
foreach term $terms { puts $goals "commit [$term getName] 0" }
foreach item [lrange $gated 1 end] { puts $goals "commit [[lindex $item 0] getName] [expr {1 - [lindex $item 1]}]" }
puts $goals "commit [$free_term getName] 1"
foreach bit $snr_bits { puts $goals "zero [[lindex $bit 0] getName] [expr {[lindex $bit 1] eq "low" ? 1 : 0}]" }
close $goals

# ----------------------------------------------------------------------------
# Timing before the patch
# ----------------------------------------------------------------------------
# Worst setup slack at SS into the registers that the patch changes
set timed [info exists ::env(CBS_SCALE_SDC)]
set slack_groups [list \
  error  {*u_ingress.err_valid_q* *u_ingress.err_code_q*} \
  queue  [list "${queue}*"] \
  commit {*u_ingress.fill_select_q* *u_ingress.bank_in_use_q* *u_ingress.outstanding_q*}]
proc slack_summary {tag} {
  global slack_groups
  foreach {group patterns} $slack_groups {
    set pins [get_pins [lmap pattern $patterns { format "%s/D" $pattern }]]
    set path [find_timing_paths -to $pins -path_delay max]
    puts [format "Scale cut: slack %-6s %-7s %8.1f ps (%d D pins)" $tag $group [get_property $path slack] [llength $pins]]
  }
}
if {$timed} {
  read_sdc $::env(CBS_SCALE_SDC)
  if {$mode eq "eco"} {
    source $::env(CBS_SCALE_RC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  slack_summary before
}

# Latest arrival at a net's driver, 0 without timing
proc arrival {net} {
  global timed
  set iterm [cut::driver $net]
  if {!$timed || $iterm eq "NULL"} { return 0.0 }
  set pin [get_pins "[cut::clean [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
  expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

# ----------------------------------------------------------------------------
# Register literals
# ----------------------------------------------------------------------------
# The register output that holds its state (sense 1) or its complement
# (sense 0), empty when it has none. Nets below the register are not taken:
# the header's inverters drive the carrier decode, whose paths are critical.
proc literal {register sense} {
  global mask
  set wanted [cut::state $register]
  if {!$sense} { set wanted [expr {~$wanted & $mask}] }
  foreach iterm [$register getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [cut::value [$iterm getNet]] == $wanted} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Patch gates
# ----------------------------------------------------------------------------
# A gate is {name kind inputs output}: inputs a list of pin and net name,
# output a new net. Names of nets that exist are taken as they are.
set gates {}
proc add_gate {name kind inputs output} {
  global gates
  lappend gates [dict create name $name kind $kind inputs $inputs output $output]
  return $output
}
set pins {1 {A} 2 {A B} 3 {A B C}}
proc gate_inputs {nets} {
  global pins
  concat {*}[lmap pin [dict get $pins [llength $nets]] net $nets { list $pin $net }]
}

# Groups of two or three, never one
proc groups {items} {
  set found {}
  while {[llength $items]} {
    set size [expr {[llength $items] == 4 || [llength $items] == 2 ? 2 : 3}]
    if {[llength $items] == 1} { set size 1 }
    lappend found [lrange $items 0 $size-1]
    set items [lrange $items $size end]
  }
  return $found
}

# The register output, or an inverter of it where no net of that sense exists
proc register_net {register sense name} {
  set net [literal $register $sense]
  if {$net ne ""} { return $net }
  set source [literal $register [expr {!$sense}]]
  if {$source eq ""} { utl::error FLW 997 "no net holds the state of [cut::clean [$register getName]]" }
  add_gate $name inv [list A $source] $name
}

# Existing carrier decode nets that are high when a carrier is not
# selected, earliest first
cut::forget
set headers [list [cut::register {u_ingress\.header_q\[4\](\$|$)}] [cut::register {u_ingress\.header_q\[5\](\$|$)}]]
set others {}
foreach register $headers {
  foreach iterm [$register getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach net [cut::fanout [$iterm getNet] 3] {
      set value [cut::value $net]
      for {set carrier 0} {$carrier < 4} {incr carrier} {
        if {$value != ([lindex $select $carrier] ^ $mask)} continue
        dict lappend others $carrier [list $net [arrival $net]]
        puts [format "Scale cut:   carrier %d not-selected net %-10s %2d loads, arrival %7.1f ps" \
          $carrier [$net getName] [llength [cut::loads $net]] [arrival $net]]
      }
    }
  }
}

# The header_q outputs drive the carrier decode and would carry the patch's
# wires to every carrier's flag, so each one gets a single spare buffer.
set header_buffers {}
proc header_buffer {net} {
  global header_buffers
  if {![dict exists $header_buffers $net]} {
    dict set header_buffers $net [add_gate scale_buffer_$net buf [list A $net] scale_buffer_$net]
  }
  dict get $header_buffers $net
}

# Per-carrier zero flag: NAND over the complements of snr_q[c][15:2] and
# NOR over those terms and an existing decode net that is high when the
# carrier is not selected, so that a carrier's two NOR outputs are both
# high exactly when it is selected and its scale is 0. The decode nets
# arrive earlier on the layout than a buffered header_q output would, and
# they keep the patch's wires off the header registers. Without a decode
# net, the header_q outputs join on the NAND side (selected sense) or the
# NOR side (not-selected sense) through one spare buffer each.
set selected {}
for {set carrier 0} {$carrier < 4} {incr carrier} {
  set nand_side {}
  for {set bit 2} {$bit < 16} {incr bit} {
    set register [cut::register "u_ingress\\.snr_q\\\[$carrier\\\]\\\[$bit\\\](\\\$|$)"]
    lappend nand_side [register_net $register 0 scale_snr_${carrier}_${bit}_n]
  }
  if {[dict exists $others $carrier]} {
    set nor_side [list [[lindex [lsort -real -index 1 [dict get $others $carrier]] 0 0] getName]]
  } else {
    set nor_side {}
    foreach register $headers shift {0 1} {
      set sense [expr {($carrier >> $shift) & 1}]
      set net [literal $register $sense]
      if {$net ne ""} {
        lappend nand_side [header_buffer $net]
      } else {
        lappend nor_side [header_buffer [register_net $register [expr {!$sense}] scale_header_[expr {4 + $shift}]_[expr {!$sense}]]]
      }
    }
    if {[llength [groups $nand_side]] + [llength $nor_side] > 6} {
      lappend nand_side [add_gate scale_selected_$carrier nor2 [gate_inputs $nor_side] scale_selected_$carrier]
      set nor_side {}
    }
  }
  set any {}
  foreach group [groups $nand_side] {
    set number [llength $any]
    lappend any [add_gate scale_any_${carrier}_$number nand[llength $group] [gate_inputs $group] \
      scale_any_${carrier}_$number]
  }
  set parts {}
  foreach group [groups [concat $any $nor_side]] {
    set number [llength $parts]
    lappend parts [add_gate scale_zero_${carrier}_$number nor[llength $group] [gate_inputs $group] \
      scale_zero_${carrier}_$number]
  }
  if {[llength $parts] != 2} { utl::error FLW 998 "carrier $carrier zero flag has [llength $parts] parts, two expected" }
  puts "Scale cut:   carrier $carrier flag: [llength $any] NAND terms, not-selected term: [expr {[llength $nor_side] ? [join $nor_side { }] : {none}}]"
  dict set selected $carrier $parts
}

# Select: a pair of carriers per AOI22, low when the commit's carrier is
# one of the pair and its scale is 0
set pairs {}
foreach {first second} {0 1 2 3} {
  lassign [dict get $selected $first] a1 a2
  lassign [dict get $selected $second] b1 b2
  lappend pairs [add_gate scale_pair_$first$second aoi22 [list A1 $a1 A2 $a2 B1 $b1 B2 $b2] scale_pair_$first$second]
}
set zero [add_gate scale_zero nand2 [list A [lindex $pairs 0] B [lindex $pairs 1]] scale_zero]

# Gated terms. A blocking-high term is inverted and joins the two pair
# outputs in one NAND3, so that the flag reaches the push after four gates.
set gated_nets {}
foreach item $gated {
  lassign $item net blocking
  set suffix [expr {[llength $gated_nets] ? "_[llength $gated_nets]" : ""}]
  if {!$blocking} {
    add_gate scale_push_hold$suffix nand2 [list A [$net getName] B [add_gate scale_nonzero$suffix inv [list A $zero] scale_nonzero$suffix]] scale_ready${suffix}_n
    dict set gated_nets [add_gate scale_push_gate$suffix inv [list A scale_ready${suffix}_n] scale_ready$suffix] $net
    continue
  }
  add_gate scale_push_hold$suffix inv [list A [$net getName]] scale_ready${suffix}_n
  dict set gated_nets [add_gate scale_push_gate$suffix nand3 \
    [list A [lindex $pairs 0] B [lindex $pairs 1] C scale_ready${suffix}_n] scale_ready$suffix] $net
}
set gated_ready scale_ready

# Commit of a zero-scale carrier: the push as it was, and the zero flag.
# The other terms are taken in their complement where an inverter already
# drives it, to keep loads off the count term's critical net.
set commit_inputs [list $zero scale_ready_n]
foreach term $other_terms {
  cut::forget
  set wanted [expr {~[cut::value $term] & $mask}]
  set complement ""
  foreach net [cut::fanout $term 1] {
    if {[cut::value $net] == $wanted} { set complement [$net getName]; break }
  }
  if {$complement eq ""} {
    set complement [add_gate scale_commit_term_[llength $commit_inputs] inv [list A [$term getName]] \
      scale_commit_term_[llength $commit_inputs]]
  }
  lappend commit_inputs $complement
}
if {[llength $commit_inputs] > 3} { utl::error FLW 993 "push gate has [llength $other_terms] further terms; at most one is handled" }
add_gate scale_commit_hold nand[llength $commit_inputs] [gate_inputs $commit_inputs] scale_commit_zero_n
set commit_zero [add_gate scale_commit_zero inv [list A scale_commit_zero_n] scale_commit_zero]

# Error word. The late input of each register's next-state gate is the
# hold term, so the patch goes in at the register's own state instead: a
# set bit holds 'state or a zero-scale commit', a cleared bit 'state and no
# such commit'. This relies on a zero-scale commit never raising another
# error, which the equivalence check proves.
set set_n scale_commit_zero_n
set error_new {}
set moved_from {}
set error_pins {}
dict for {item register} $error_registers {
  set next_net [dict get $error_next $item]
  set driver [cut::driver $next_net]
  if {$driver eq "NULL" || [cut::is_storage [$driver getInst]]} {
    utl::error FLW 999 "[cut::clean [$register getName]]/D has no gate driver"
  }
  cut::forget
  set state [cut::state $register]
  set hold_pin ""
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [cut::value [$iterm getNet]] == $state} {
      set hold_pin $iterm
    }
  }
  if {$hold_pin eq ""} {
    utl::error FLW 999 "no input of [cut::driver_name $next_net] holds the state of [cut::clean [$register getName]]"
  }
  set complement [register_net $register 0 scale_${item}_state_n]
  if {$item eq "valid" || ($error_code >> [string range $item 5 end]) & 1} {
    set new_net [add_gate scale_${item}_hold nand2 [list A $complement B $set_n] scale_${item}_hold]
  } else {
    set new_net [add_gate scale_${item}_hold nor2 [list A $complement B $commit_zero] scale_${item}_hold]
  }
  dict set error_new $item $new_net
  dict set moved_from $new_net [[$hold_pin getNet] getName]
  dict set error_pins $new_net [list $hold_pin]
}

# Logic levels of each gate from the existing nets
set level {}
foreach gate_item $gates {
  set deepest 0
  foreach {pin net} [dict get $gate_item inputs] {
    if {[dict exists $level $net] && [dict get $level $net] > $deepest} { set deepest [dict get $level $net] }
  }
  dict set level [dict get $gate_item output] [expr {$deepest + 1}]
}
set kinds {}
foreach gate_item $gates { dict incr kinds [dict get $gate_item kind] }
puts "Scale cut: [llength $gates] gates: [join [lmap {kind count} $kinds { list $kind $count }] {, }]"
puts "Scale cut: patch levels: [dict get $level $zero] to the zero flag, [dict get $level $gated_ready] to the gated term,\
  [tcl::mathfunc::max {*}[lmap {item net} $error_new { dict get $level $net }]] to the error registers"

# ----------------------------------------------------------------------------
# Cells: new in trial mode, spares in ECO mode
# ----------------------------------------------------------------------------
set kind_master {}
foreach {kind master base control} $spare_kinds { dict set kind_master $kind $master }

# Existing nets and their loads before the patch
set new_nets {}
foreach gate_item $gates { dict set new_nets [dict get $gate_item output] 1 }
set changed_existing {}
foreach gate_item $gates {
  foreach {pin name} [dict get $gate_item inputs] {
    if {![dict exists $new_nets $name]} { dict set changed_existing $name [$block findNet $name] }
  }
}
dict for {name net} $gated_nets { dict set changed_existing [$net getName] $net }
dict for {name old} $moved_from { dict set changed_existing $old [$block findNet $old] }
set loads_before {}
dict for {name net} $changed_existing { dict set loads_before $name [llength [cut::loads $net]] }
set moved_loads {}
dict for {name net} $gated_nets {
  dict set moved_loads $name [cut::loads $net]
  dict set moved_from $name [$net getName]
}
set moved_loads [dict merge $moved_loads $error_pins]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Free spares by kind: inputs on the cluster's tie net, output open
set spares {}
if {$mode eq "eco"} {
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> cluster kind number]} continue
    if {$kind eq "sdf" || [cut::output_net $inst] ne "NULL"} continue
    set tied 1
    foreach net [cut::input_nets $inst] {
      if {[$net getName] ne "spare_${cluster}_low"} { set tied 0 }
    }
    if {$tied} { dict lappend spares $kind $inst }
  }
  dict for {kind list} $spares { puts "Scale cut: [llength $list] free $kind spares" }
}

# Placed neighbours of a gate: drivers of its inputs, loads of its output
proc neighbours {gate_item} {
  global block cells moved_loads gates
  set found {}
  foreach {pin name} [dict get $gate_item inputs] {
    if {[dict exists $cells $name]} { lappend found [dict get $cells $name]; continue }
    set net [$block findNet $name]
    if {$net ne "NULL" && [cut::driver $net] ne "NULL"} { lappend found [[cut::driver $net] getInst] }
  }
  set output [dict get $gate_item output]
  if {[dict exists $moved_loads $output]} {
    foreach iterm [dict get $moved_loads $output] { lappend found [$iterm getInst] }
  }
  foreach other $gates {
    if {[dict exists $cells [dict get $other output]] && [lsearch -exact [dict values [dict get $other inputs]] $output] >= 0} {
      lappend found [dict get $cells [dict get $other output]]
    }
  }
  return $found
}

# Placement order. The push path is the critical one, so its gates go
# first, from the push term back to the registers, each next to the gates
# already placed below it. The error word's gates follow, longest path first.
set driven {}
foreach gate_item $gates { dict set driven [dict get $gate_item output] $gate_item }
set distance {}
set front [dict keys $gated_nets]
foreach name $front { dict set distance $name 0 }
while {[llength $front]} {
  set next {}
  foreach name $front {
    foreach {pin input} [dict get $driven $name inputs] {
      if {![dict exists $driven $input] || [dict exists $distance $input]} continue
      dict set distance $input [expr {[dict get $distance $name] + 1}]
      lappend next $input
    }
  }
  set front $next
}
set height {}
foreach gate_item [lreverse $gates] {
  set tallest 0
  foreach other $gates {
    foreach {pin name} [dict get $other inputs] {
      if {$name eq [dict get $gate_item output] && [dict exists $height [dict get $other output]]} {
        set tallest [expr {max($tallest, [dict get $height [dict get $other output]])}]
      }
    }
  }
  dict set height [dict get $gate_item output] [expr {$tallest + 1}]
}
set push_order {}
set rest_order {}
foreach gate_item $gates {
  set net_name [dict get $gate_item output]
  if {[dict exists $distance $net_name]} {
    lappend push_order [list $gate_item [dict get $distance $net_name]]
  } else {
    lappend rest_order [list $gate_item [expr {[dict get $level $net_name] + [dict get $height $net_name]}]]
  }
}
set order [concat [lsort -integer -increasing -index 1 $push_order] [lsort -integer -decreasing -index 1 $rest_order]]

set cells {}
set taken {}
set wire {}
foreach entry $order {
  set gate_item [lindex $entry 0]
  set kind [dict get $gate_item kind]
  if {$mode eq "trial"} {
    set inst [odb::dbInst_create $block [$db findMaster [dict get $kind_master $kind]] [dict get $gate_item name]]
  } else {
    set anchors [lmap inst [neighbours $gate_item] { center $inst }]
    set best ""
    foreach spare [expr {[dict exists $spares $kind] ? [dict get $spares $kind] : {}}] {
      if {[dict exists $taken [$spare getName]]} continue
      lassign [center $spare] x y
      set cost 0
      foreach anchor $anchors {
        set cost [expr {$cost + abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
      }
      if {$best eq "" || $cost < [lindex $best 1]} { set best [list $spare $cost] }
    }
    if {$best eq ""} { utl::error FLW 994 "no free $kind spare for [dict get $gate_item name]" }
    set inst [lindex $best 0]
    dict set taken [$inst getName] [dict get $gate_item name]
    dict set wire [dict get $gate_item output] [expr {[lindex $best 1] / double([$block getDefUnits])}]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        cut::touch [$iterm getNet]
        $iterm disconnect
      }
    }
  }
  dict set cells [dict get $gate_item output] $inst
}

# Nets: outputs first, then inputs
foreach gate_item $gates {
  set inst [dict get $cells [dict get $gate_item output]]
  set net [odb::dbNet_create $block [dict get $gate_item output]]
  [cut::driver_pin $inst] connect $net
  cut::touch $net
}
foreach gate_item $gates {
  set inst [dict get $cells [dict get $gate_item output]]
  foreach {pin name} [dict get $gate_item inputs] {
    set net [$block findNet $name]
    [$inst findITerm $pin] connect $net
    cut::touch $net
  }
}

# Loads move to the new drivers
dict for {name loads} $moved_loads {
  foreach iterm $loads {
    cut::touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [$block findNet $name]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $output/cut_report.txt w]
# Wire is the sum of Manhattan distances to the placed neighbours (ECO mode)
puts $report [format "%-24s %-22s %-6s %-22s %5s %8s" gate master kind "cell taken" level "wire um"]
foreach gate_item $gates {
  set net_name [dict get $gate_item output]
  set inst [dict get $cells $net_name]
  puts $report [format "%-24s %-22s %-6s %-22s %5d %8s" [dict get $gate_item name] [[$inst getMaster] getName] \
    [dict get $gate_item kind] [cut::clean [$inst getName]] [dict get $level $net_name] \
    [expr {[dict exists $wire $net_name] ? [format %.1f [dict get $wire $net_name]] : "-"}]]
}
puts $report ""
puts $report [format "%-16s %6s %6s  %s" "existing net" before after driver]
dict for {name net} $changed_existing {
  puts $report [format "%-16s %6d %6d  %s" $name [dict get $loads_before $name] [llength [cut::loads $net]] [cut::driver_name $net]]
}
puts $report ""
puts $report [format "%-40s %-16s %s" "moved pin" "old net" "new net (driver)"]
dict for {name loads} $moved_loads {
  foreach iterm $loads {
    puts $report [format "%-40s %-16s %s" [cut::term_name $iterm] [dict get $moved_from $name] \
      "$name ([cut::driver_name [$iterm getNet]])"]
  }
}
close $report

set changed [lsort [dict keys $cut::touched]]
set list_file [open $output/changed_nets.txt w]
puts $list_file [join $changed "\n"]
close $list_file
puts "Scale cut: [llength $changed] nets whose pins changed, [dict size $changed_existing] of them existing"

if {$mode eq "trial"} {
  write_verilog $output/patched.v
} else {
  write_db $output/patched.odb
  write_def $output/patched.def
  # Without taps, fill and decap, as the base's final netlist
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $output/patched.v
}

# ----------------------------------------------------------------------------
# Timing after the patch
# ----------------------------------------------------------------------------
# The trial netlist has no wires: each changed net gets the load of a wire
# as long as the spare reach (20 um at 0.173 fF/um, the platform's signal
# RC). In ECO mode the wires are estimated from the placement.
if {$timed} {
  if {$mode eq "trial"} {
    set wire_load [expr {20.0 * 0.173}]
    foreach name $changed { set_load $wire_load [get_nets $name] }
  } else {
    estimate_parasitics -placement
  }
  slack_summary after
  foreach net_name {scale_code_0_hold scale_ready scale_zero} {
    set pin [get_pins "[cut::clean [[dict get $cells $net_name] getName]]/Y"]
    report_checks -path_delay max -through $pin -format full -digits 1
  }
}
