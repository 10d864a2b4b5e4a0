source [file join [file dirname [info script]] scan.tcl]

# netlist queries
proc find_register {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
    error "eco: no scan flop $name"
  }
  return [$inst getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[string match SDFH* [$master getName]] || [string match ICG* [$master getName]] || [$master isBlock]}
}

# fan-in ends
proc cone_sources {net} {
  set sources {}
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        dict set sources [$bterm getName] 1
      }
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      dict set sources [$inst getName] 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return [lsort [dict keys $sources]]
}

proc cone_within {net registers} {
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      if {[$inst getName] ni $registers} {
        return 0
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return 1
}

# fan-out registers as flop/pin
proc cone_sinks {net} {
  set sinks {}
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach load [loads_of $net] {
      set inst [$load getInst]
      if {[is_register $inst]} {
        dict set sinks [$inst getName]/[[$load getMTerm] getName] 1
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pending [$iterm getNet]
        }
      }
    }
  }
  return [lsort [dict keys $sinks]]
}

# truth tables
# bit k of a table is the value when register i holds bit i of k, so one pass over a cone gives the whole table;
# a register is its RTL value, the complement of its QN
proc columns {registers} {
  set count [llength $registers]
  set width [expr {1 << $count}]
  set columns [dict create mask [expr {(1 << $width) - 1}]]
  set index 0
  foreach name $registers {
    set run [expr {1 << $index}]
    set column [expr {((1 << $run) - 1) << $run}]
    for {set span [expr {2 * $run}]} {$span < $width} {set span [expr {2 * $span}]} {
      set column [expr {$column | ($column << $span)}]
    }
    dict set columns $name $column
    incr index
  }
  return $columns
}

proc cell_value {master pin inputs mask} {
  global cell_expressions
  if {![info exists cell_expressions($master/$pin)]} {
    set function [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
    if {$function eq ""} {
      error "eco: $master/$pin has no logic function"
    }
    set cell_expressions($master/$pin) [regsub -all {\m[A-Za-z_]\w*\M} [string map {! ~ * & + |} $function] {$in(&)}]
  }
  if {$cell_expressions($master/$pin) in {0 1}} {
    return [expr {$cell_expressions($master/$pin) ? $mask : 0}]
  }
  array set in $inputs
  return [expr {[expr $cell_expressions($master/$pin)] & $mask}]
}

proc cone_value {net columns_name values_name} {
  upvar 1 $columns_name columns $values_name values
  if {[dict exists $values $net]} {
    return [dict get $values $net]
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    error "eco: [$net getName] reaches a port"
  }
  set inst [$driver getInst]
  set mask [dict get $columns mask]
  if {[is_register $inst]} {
    if {![dict exists $columns [$inst getName]]} {
      error "eco: [$net getName] reads [$inst getName]"
    }
    set value [expr {~[dict get $columns [$inst getName]] & $mask}]
  } else {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [[$iterm getMTerm] getName] [cone_value [$iterm getNet] columns values]
      }
    }
    set value [cell_value [[$inst getMaster] getName] [[$driver getMTerm] getName] $inputs $mask]
  }
  dict set values $net $value
  return $value
}

proc cone_table {net registers} {
  set columns [columns $registers]
  set values {}
  return [cone_value $net columns values]
}

# expressions in ~ & | over a dict of variable and register
proc expected_table {registers expression} {
  set columns [columns [dict values $registers]]
  set variables {}
  dict for {variable name} $registers {
    dict set variables $variable [dict get $columns $name]
  }
  return [expr {[evaluate $variables $expression] & [dict get $columns mask]}]
}

proc evaluate {variables expression} {
  dict with variables {}
  expr $expression
}

proc check_function {what net registers expression} {
  if {[cone_table $net [dict values $registers]] != [expected_table $registers $expression]} {
    error "eco: $what ([$net getName]) is not $expression over [dict values $registers]"
  }
}

# forward search through logic that reads no other register
proc nets_computing {registers expression} {
  set names [dict values $registers]
  set table [expected_table $registers $expression]
  set found {}
  set seen {}
  set pending [lmap name $names { net_of $name QN }]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[cone_table $net $names] == $table} {
      lappend found $net
    }
    foreach load [loads_of $net] {
      set inst [$load getInst]
      if {[is_register $inst]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [cone_within [$iterm getNet] $names]} {
          lappend pending [$iterm getNet]
        }
      }
    }
  }
  return $found
}

# the skid output: the hold register while it is valid, else the port register
proc header_bit {registers_name bit} {
  upvar 1 $registers_name registers
  dict set registers hold$bit [find_register [format {u_hdr_ingress.u_port.hold_data[%d]$_DFFE_PP_} $bit]]
  dict set registers port$bit [find_register [format {u_hdr_ingress.u_port.port_data[%d]$_DFFE_PP_} $bit]]
  return "((\$hold_valid & \$hold$bit) | (~\$hold_valid & \$port$bit))"
}

proc check_free_running {name} {
  if {[cone_sources [net_of $name CLK]] ne "clk"} {
    error "eco: $name is not clocked every cycle from clk"
  }
}

proc gate_next_state {name label enable} {
  set next [eco_net eco2_${label}_next]
  set state [net_of $name D]
  eco_move [pin_of $name D] $next
  eco_cell AND2x2_ASAP7_75t_L [$next getName]_gate [dict create A $state B $enable Y $next]
}

# configuration write
# bits of the engine's packed operation: slot 185 to 183, op 182 to 181, context bit 9 of the key at 170
set reset [find_register {reset_engine$_DFF_P_}]
set configuration [dict create reset $reset \
  issue_valid [find_register {u_match_engine.issue_valid$_DFF_P_}] \
  slot0 [find_register {u_match_engine.issue[183]$_DFFE_PP_}] \
  slot1 [find_register {u_match_engine.issue[184]$_DFFE_PP_}] \
  slot2 [find_register {u_match_engine.issue[185]$_DFFE_PP_}] \
  op0 [find_register {u_match_engine.issue[181]$_DFFE_PP_}] \
  op1 [find_register {u_match_engine.issue[182]$_DFFE_PP_}]]
set context9 [find_register {u_match_engine.issue[170]$_DFFE_PP_}]

set age_gates {}
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [find_register [format {u_match_engine.age_mask[%d]$_DFFE_PP_} $bit]]
  set driver [driver_of [net_of $flop CLK]]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "eco: $flop is not clocked by a clock gate"
  }
  dict lappend age_gates [[$driver getInst] getName] $flop
}
set enables [lsort -unique [lmap gate [dict keys $age_gates] { [net_of $gate ENA] getName }]]
if {[llength $enables] != 1} {
  error "eco: the age_mask clock gates have enables $enables"
}
set enable [net_of [lindex [dict keys $age_gates] 0] ENA]
check_function "age_mask clock enable" $enable $configuration \
  {$reset | ($issue_valid & ~$slot0 & ~$slot1 & ~$slot2 & $op0 & ~$op1)}
foreach gate [dict keys $age_gates] {
  if {[cone_sources [net_of $gate CLK]] ne "clk"} {
    error "eco: clock gate $gate is not on the clk tree"
  }
}

# the issue register must take context bit 9 from every header queue entry
set entries {}
for {set entry 0} {$entry < 8} {incr entry} {
  lappend entries [find_register [format {u_hdr_ingress.g_op[%d].entry[161]$_DFF_P_} $entry]]
}
set sources [cone_sources [net_of $context9 D]]
foreach name $entries {
  if {$name ni $sources} {
    error "eco: $context9 does not load $name"
  }
}

set reset_high [lindex [nets_computing [dict create reset $reset] {$reset}] 0]
if {$reset_high eq ""} {
  error "eco: no net carries reset_engine itself"
}

# reserve_contexts
# it shares a gate of age_mask, whose enable is the configuration write or reset, and takes the scan link from one
# of that gate's flops to the next flop on the same gate
set neighbour ""
foreach gate [dict keys $age_gates] {
  foreach flop [dict get $age_gates $gate] {
    set links [scan_loads [net_of $flop QN]]
    if {[llength $links] == 1 && [[lindex $links 0] getNet] eq [net_of $flop QN]
        && [net_of [[[lindex $links 0] getInst] getName] CLK] eq [net_of $flop CLK]} {
      set neighbour $flop
      set successor_pin [lindex $links 0]
      break
    }
  }
  if {$neighbour ne ""} break
}
if {$neighbour eq ""} {
  error "eco: no age_mask flop feeds the scan input of a flop on its own gate directly"
}
if {[cone_sources [net_of $neighbour SE]] ne $scan_enable} {
  error "eco: the scan enable of $neighbour is not $scan_enable"
}

set reserve_name {u_match_engine.reserve_contexts$_DFFE_PP_}
set reserve_n [eco_net eco2_reserve_contexts_n]
set reserve_next [eco_net eco2_reserve_contexts_next]
eco_cell NOR2x1_ASAP7_75t_L eco2_reserve_contexts_next_gate \
  [dict create A $reset_high B [net_of $context9 QN] Y $reserve_next]
eco_cell [format $scan_flop x1] $reserve_name [dict create CLK [net_of $neighbour CLK] D $reserve_next \
  SE [net_of $neighbour SE] SI [net_of $neighbour QN] QN $reserve_n]
eco_move $successor_pin $reserve_n
puts "eco: $reserve_name beside $neighbour, reset from [$reset_high getName]"

# context bit 9 of a configuration operation
# the queue entries keep context bit 9 at 161 and the op's low bit, set for HOP_CONFIG alone, at 168
set port_registers [dict create hold_valid [find_register {u_hdr_ingress.u_port.hold_valid$_DFF_P_}]]
set header17 [header_bit port_registers 17]
set kind1 [header_bit port_registers 1]
set message_context [net_of [lindex $entries 0] D]
set message_loads [lmap iterm [loads_of $message_context] {
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}]
if {[lsort $message_loads] ne [lsort [lmap name $entries { string cat $name /D }]]} {
  error "eco: [$message_context getName] feeds more than context bit 9 of the queue entries"
}
check_function "context bit 9 of a header" $message_context $port_registers "$header17 & ~$kind1"

set config_terms {}
foreach bit {0 1 8 9 10 11 12 13 14 15} {
  set value [header_bit port_registers $bit]
  lappend config_terms [expr {$bit == 1 ? $value : "~$value"}]
}
set config_op [net_of [find_register {u_hdr_ingress.g_op[0].entry[168]$_DFF_P_}] D]
for {set entry 1} {$entry < 8} {incr entry} {
  if {[net_of [find_register [format {u_hdr_ingress.g_op[%d].entry[168]$_DFF_P_} $entry]] D] ne $config_op} {
    error "eco: the queue entries do not share the op bit"
  }
}
check_function "HOP_CONFIG of the header op" $config_op $port_registers [join $config_terms " & "]

set header_registers [dict filter $port_registers key hold_valid hold17 port17]
set header_bit17 {}
foreach iterm [[[driver_of $message_context] getInst] getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && [cone_within $net [dict values $header_registers]]
      && [cone_table $net [dict values $header_registers]] == [expected_table $header_registers $header17]} {
    set header_bit17 $net
  }
}
if {$header_bit17 eq ""} {
  error "eco: no input of the context bit 9 gate is header bit 17"
}

set context_next [eco_net eco2_header_context9]
foreach iterm [loads_of $message_context] {
  eco_move $iterm $context_next
}
eco_cell AO21x1_ASAP7_75t_L eco2_header_context9_gate \
  [dict create A1 $header_bit17 A2 $config_op B $message_context Y $context_next]
puts "eco: header bit 17 from [$header_bit17 getName], HOP_CONFIG from [$config_op getName]"

# search_reserved
# search_open is its complement: reserve_contexts clear or a zero in context bits 15 to 4 of the search key
set groups {}
for {set group 0} {$group < 3} {incr group} {
  set top [expr {71 - 4 * $group}]
  set inputs {}
  foreach pin {A B C D} offset {0 1 2 3} {
    set flop [find_register [format {u_match_engine.u_list.search_key_q[%d]$_DFFE_PP_} [expr {$top - $offset}]]]
    lappend inputs $pin [net_of $flop QN]
  }
  set net [eco_net eco2_context_zero_$group]
  eco_cell OR4x1_ASAP7_75t_L eco2_context_zero_${group}_gate [dict create {*}$inputs Y $net]
  lappend groups $net
}
set search_open [eco_net eco2_search_open]
eco_cell OR4x1_ASAP7_75t_L eco2_search_open_gate \
  [dict create A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] D $reserve_n Y $search_open]

set winner_hit [find_register {u_match_engine.u_list.winner_hit$_DFF_P_}]
check_free_running $winner_hit
gate_next_state $winner_hit winner_hit $search_open

# list_space
# list_free_any is the one net over the list's valid flags that is low only when all are set, and it must reach the
# registers of insert_list and store_fail alone, not the free index
set valid_flags {}
set all_valid {}
for {set entry 0} {$entry < 8} {incr entry} {
  dict set valid_flags valid$entry [find_register [format {u_match_engine.u_list.valid[%d]$_DFFE_PP_} $entry]]
  lappend all_valid "\$valid$entry"
}
set free_nets [nets_computing $valid_flags "~([join $all_valid { & }])"]
set full_nets [nets_computing $valid_flags [join $all_valid { & }]]
if {[llength $free_nets] != 1} {
  error "eco: [llength $free_nets] nets carry list_free_any"
}
set free_any [lindex $free_nets 0]

# timing repair may read the complement through an inverter of list_free_any, which then follows its loads
foreach net $full_nets {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match INV* [[[$driver getInst] getMaster] getName]]
      || [[[$driver getInst] findITerm A] getNet] ne $free_any} {
    error "eco: [$net getName] carries the complement of list_free_any other than through an inverter of it"
  }
}
set store_registers {decision_insert_list decision_late_spill decision_late decision_completion_valid
  decision_count_host decision_step_prq decision_step_umq mode}
set sinks [cone_sinks $free_any]
foreach sink $sinks {
  if {![regexp {^u_match_engine\.(\w+)} $sink -> register] || $register ni $store_registers} {
    error "eco: [$free_any getName] reaches $sink"
  }
}
if {[lsearch -exact $sinks {u_match_engine.decision_insert_list$_DFF_P_/D}] < 0} {
  error "eco: [$free_any getName] does not reach decision_insert_list"
}
set free_loads [loads_of $free_any]
set list_space [eco_net eco2_list_space]
foreach iterm $free_loads {
  eco_move $iterm $list_space
}
eco_cell AND2x2_ASAP7_75t_L eco2_list_space_gate [dict create A $free_any B $search_open Y $list_space]
puts "eco: list_free_any from [$free_any getName], [llength $free_loads] loads"

# synthesis can also read the list's fullness in parts: a gate that takes the free flags of groups of entries, which
# together cover all eight, as its own inputs computes list_free_any inside itself, so each of those inputs is gated too
set valid_names [dict values $valid_flags]
set partial_free {}
set region {}
set pending [lmap name $valid_names { net_of $name QN }]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $region [$net getName]]} continue
  dict set region [$net getName] $net
  foreach load [loads_of $net] {
    set inst [$load getInst]
    if {[is_register $inst]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [cone_within [$iterm getNet] $valid_names]} {
        lappend pending [$iterm getNet]
      }
    }
  }
}
dict for {name net} $region {
  if {$net eq $free_any} continue
  set table [cone_table $net $valid_names]
  # the free flag of a group of entries is low exactly when all of them are set
  for {set subset 1} {$subset < 255} {incr subset} {
    set terms {}
    for {set entry 0} {$entry < 8} {incr entry} {
      if {$subset & (1 << $entry)} {
        lappend terms "\$valid$entry"
      }
    }
    if {$table == [expected_table $valid_flags "~([join $terms { & }])"]} {
      dict set partial_free $name $subset
      break
    }
  }
}
set split_gates {}
dict for {name subset} $partial_free {
  foreach load [loads_of [dict get $region $name]] {
    set inst [$load getInst]
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {[is_register $inst] || $output eq "" || $output eq "NULL" || [dict exists $region [$output getName]]} continue
    dict lappend split_gates [$inst getName] [list $load $subset]
  }
}
set split_inputs 0
dict for {gate inputs} $split_gates {
  set covered 0
  foreach input $inputs {
    set covered [expr {$covered | [lindex $input 1]}]
  }
  if {$covered != 255} continue
  set output ""
  foreach iterm [[[ord::get_db_block] findInst $gate] getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  foreach sink [cone_sinks $output] {
    if {![regexp {^u_match_engine\.(\w+)} $sink -> register] || $register ni [concat $store_registers decision_insert_list_index]} {
      error "eco: $gate reads the list's fullness in parts and reaches $sink"
    }
  }
  foreach input $inputs {
    lassign $input pin subset
    set part [$pin getNet]
    set gated [eco_net eco2_list_space_part_$split_inputs]
    eco_move $pin $gated
    eco_cell AND2x2_ASAP7_75t_L eco2_list_space_part_${split_inputs}_gate [dict create A $part B $search_open Y $gated]
    incr split_inputs
  }
  puts "eco: $gate reads the list's fullness in [llength $inputs] parts, each gated"
}

# sweep candidates dropped at the final operation
# keep is low at a valid stage 1 of SLOT_FINAL (3) in a reserved search
set stage1 [dict create valid [find_register {u_match_engine.stage1_valid$_DFF_P_}]]
foreach bit {183 184 185} {
  dict set stage1 $bit [find_register [format {u_match_engine.stage1[%d]$_DFFE_PP_} $bit]]
}
set slot2 [eco_net eco2_stage1_slot2]
eco_cell INVx1_ASAP7_75t_L eco2_stage1_slot2_gate [dict create A [net_of [dict get $stage1 185] QN] Y $slot2]
set keep [eco_net eco2_sweep_keep]
eco_cell OR5x1_ASAP7_75t_L eco2_sweep_keep_gate [dict create A [net_of [dict get $stage1 valid] QN] \
  B [net_of [dict get $stage1 183] QN] C [net_of [dict get $stage1 184] QN] D $slot2 E $search_open Y $keep]
foreach {label name} {
  best_valid {u_match_engine.best_valid$_DFFE_PP_}
  late_valid {u_match_engine.late_valid$_DFFE_PP_}
} {
  set flop [find_register $name]
  check_free_running $flop
  gate_next_state $flop $label $keep
}

# the chain through reserve_contexts
set chained {}
set reserve_chain -1
set index 0
foreach chain [scan_chains_as_built] {
  foreach inst $chain {
    dict incr chained [$inst getName]
  }
  if {[lsearch -exact [lmap inst $chain { $inst getName }] $reserve_name] >= 0} {
    set reserve_chain $index
    set end [[lindex $chain end] getName]
  }
  incr index
}
set flops [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
if {$reserve_chain < 0} {
  error "eco: $reserve_name is on no chain"
}
if {[dict size $chained] != [llength $flops] || [lsort -unique [dict values $chained]] ne "1"} {
  error "eco: after the link, [dict size $chained] of [llength $flops] scan flops are chained once"
}
if {[string match $synchroniser_first_stage $end]} {
  error "eco: chain $reserve_chain ends on $end"
}
puts "eco: reserve_contexts in chain $reserve_chain, [llength $flops] scan flops chained"
