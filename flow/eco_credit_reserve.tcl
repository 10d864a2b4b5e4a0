# credit reserve
# head_previous_q becomes the credit pointer, its loads see the pointer's view so that the base logic returns the
# revision B count, and the ring-head cause of host mode counts withheld credits as used
# the added gates are the synthesised netlist of the patch logic, whose ports are tied to the register nets below

proc register_bit {name bit} {
  foreach suffix {_DFF_P_ _DFFE_PP_} {
    set inst [[ord::get_db_block] findInst "u_ring_manager.$name\\\[$bit\\\]\$$suffix"]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no register u_ring_manager.$name\[$bit\]"
}

# the flops that a net depends on, through logic
proc fanin_registers {net} {
  set found {}
  set todo [list $net]
  set visited [dict create]
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        regsub {\\\[.*} [$inst getName] {} base
        regsub {\$.*} $base {} base
        dict set found $base 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
          lappend todo [$input getNet]
        }
      }
    }
  }
  return [lsort [dict keys $found]]
}

# the patch netlist, one cell a statement
proc read_patch {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set cells {}
  foreach {match master name body} [regexp -all -inline {(\S+_ASAP7_75t_\S+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    set pins {}
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $body] {
      lappend pins $pin [string trim $net]
    }
    lappend cells [list $master $name $pins]
  }
  if {![llength $cells] || [regexp {\massign\M} $text]} {
    error "eco: $file holds no cells or an assignment"
  }
  return $cells
}

# the head's unmatched flag: the input of ring_stalled_q's D gate that reads the used and claimed flags, and
# no other input may read them, so that the gate is that flag and the ring's occupancy compare
set stalled [[ord::get_db_block] findInst {u_ring_manager.ring_stalled_q$_DFF_P_}]
set stall_net [[$stalled findITerm D] getNet]
set stall_gate ""
foreach iterm [$stall_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set stall_gate [$iterm getInst]
  }
}
set unmatched {}
set compare {}
foreach iterm [$stall_gate getITerms] {
  if {![$iterm isInputSignal]} continue
  set registers [fanin_registers [$iterm getNet]]
  if {"u_ring_manager.used_q" in $registers && "u_ring_manager.claimed_q" in $registers} {
    lappend unmatched [$iterm getNet]
  } elseif {[lsearch -glob $registers *used_q] < 0 && [lsearch -glob $registers *claimed_q] < 0} {
    lappend compare [$iterm getNet]
  } else {
    error "eco: an input of the ring stall gate reads part of the head's flags: $registers"
  }
}
set unmatched [lsort -unique $unmatched]
if {[llength $unmatched] != 1 || ![llength $compare]} {
  error "eco: the ring stall gate has [llength $unmatched] head flag inputs and [llength $compare] compare inputs"
}
puts "eco: head unmatched flag from [[$stall_gate getMaster] getName] ahead of ring_stalled_q"

# ports of the patch on the register nets
set ports [dict create reset_n [[[[ord::get_db_block] findInst {reset_manager$_DFF_P_}] findITerm QN] getNet] \
  head_unmatched [lindex $unmatched 0]]
for {set bit 0} {$bit < 9} {incr bit} {
  dict set ports "tail_n\[$bit\]" [[[register_bit tail_q $bit] findITerm QN] getNet]
  dict set ports "head_n\[$bit\]" [[[register_bit head_q $bit] findITerm QN] getNet]
  dict set ports "credit_n\[$bit\]" [[[register_bit head_previous_q $bit] findITerm QN] getNet]
  dict set ports "free_n\[$bit\]" [[[register_bit free_q $bit] findITerm QN] getNet]
  dict set ports "credit_next\[$bit\]" [eco_net "eco1_credit_next_$bit"]
  dict set ports "credit_view_n\[$bit\]" [eco_net "eco1_credit_view_n_$bit"]
}
dict set ports stalled_next [eco_net eco1_stalled_next]

# the loads of the credit pointer, before the patch adds its own; a scan input that it feeds stays on its chain
set pointer_loads {}
for {set bit 0} {$bit < 9} {incr bit} {
  foreach iterm [[dict get $ports "credit_n\[$bit\]"] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
    lappend pointer_loads [list $bit $iterm]
  }
}

# the cells
set patch_nets {}
foreach cell [read_patch $::env(ECO_PATCH)] {
  lassign $cell master name pins
  set connections {}
  foreach {pin net} $pins {
    if {[dict exists $ports $net]} {
      dict set connections $pin [dict get $ports $net]
      continue
    }
    if {![dict exists $patch_nets $net]} {
      dict set patch_nets $net [eco_net "eco1_[string trim $net _]"]
    }
    dict set connections $pin [dict get $patch_nets $net]
  }
  eco_cell $master "eco1_[string trim $name _]" $connections
}

# the registers take the patch's next states, and the pointer's loads its view
set old_inputs {}
for {set bit 0} {$bit < 9} {incr bit} {
  set pin [[register_bit head_previous_q $bit] findITerm D]
  lappend old_inputs [$pin getNet]
  eco_move $pin [dict get $ports "credit_next\[$bit\]"]
}
foreach load $pointer_loads {
  lassign $load bit iterm
  eco_move $iterm [dict get $ports "credit_view_n\[$bit\]"]
}
lappend old_inputs $stall_net
eco_move [$stalled findITerm D] [dict get $ports stalled_next]
puts "eco: [llength $pointer_loads] loads of the credit pointer moved to its view"

# gates that fed only the old next states
set swept 0
set todo $old_inputs
while {[llength $todo]} {
  set net [lindex $todo end]
  set todo [lrange $todo 0 end-1]
  if {[llength [$net getBTerms]]} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads || $driver eq "" || [string match SDFH* [[$driver getMaster] getName]]} continue
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend todo [$iterm getNet]
      lappend ::eco_touched [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr swept
}
puts "eco: $swept gates of the old next states removed"
