source [file join [file dirname [info script]] eco_queries.tcl]

# spare cells
# a spare is taken into use by moving its inputs off the group's tie cell; the gates keep their places and masters
proc spare_group_near {x y taken} {
  set best ""
  set best_distance 1e12
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(\d+)_0$} [$inst getName] -> group] || $group in $taken} continue
    lassign [$inst getLocation] gx gy
    set distance [expr {hypot($gx - $x, $gy - $y)}]
    if {$distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare group"
  }
  return $best
}

proc spare_cell {group index master} {
  set inst [[ord::get_db_block] findInst "spare_${group}_$index"]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "eco: spare_${group}_$index is not a $master"
  }
  $inst setDoNotTouch 0
  set low [[ord::get_db_block] findNet "spare_${group}_low"]
  $low setDoNotTouch 0
  lappend ::eco_spares [$inst getName]
  return [$inst getName]
}

proc spare_wire {name connections} {
  dict for {pin net} $connections {
    eco_move [pin_of $name $pin] $net
  }
}

proc centre_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
}

# the highest routing layer of a net's wires, by number
proc top_layer {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top 0
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set item [$shape cget -shape]
      if {![$item isVia]} {
        regexp {\d+} [[$item getTechLayer] getName] level
        set top [expr {max($top, $level)}]
      }
    }
  }
  return $top
}

# of several nets with one function, the one whose wires keep to the fewest layers, then the nearest, since a net
# that gains a pin is routed again on the change's layers and gives up its old wires
proc nearest_net {nets x y} {
  set best ""
  foreach net $nets {
    set top [top_layer $net]
    foreach iterm [loads_of $net] {
      lassign [[$iterm getInst] getLocation] lx ly
      set rank [list $top [expr {hypot($lx - $x, $ly - $y)}]]
      if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0]
          || ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
        set best $net
        set best_rank $rank
      }
    }
  }
  return $best
}

# reserve
# in_use > 240 over the ring's tail and head pointers, found among the credit reserve's gates by its table
set ring_registers {}
foreach name {tail_q head_q} {
  for {set bit 0} {$bit < 9} {incr bit} {
    foreach suffix {_DFF_P_ _DFFE_PP_} {
      set register [format {u_ring_manager.%s[%d]$%s} $name $bit $suffix]
      if {[[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $register]] ne "NULL"} break
    }
    dict set ring_registers $name$bit [find_register $register]
  }
}
set register_names [dict values $ring_registers]
set digits {}
for {set nibble [expr {(1 << 18) / 4 - 1}]} {$nibble >= 0} {incr nibble -1} {
  set digit 0
  for {set bit 3} {$bit >= 0} {incr bit -1} {
    set k [expr {4 * $nibble + $bit}]
    set in_use [expr {(($k & 511) - ($k >> 9)) & 511}]
    set digit [expr {2 * $digit + ($in_use > 240)}]
  }
  lappend digits [format %x $digit]
}
set reserve_table [expr "0x[join $digits {}]"]
set mask [dict get [columns $register_names] mask]
set candidates {}
foreach inst [$block getInsts] {
  if {![string match eco1_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend candidates [$iterm getNet]
    }
  }
}
set reserve_nets [nets_with_table $candidates $register_names $reserve_table]
set clear_nets [nets_with_table $candidates $register_names [expr {~$reserve_table & $mask}]]
if {![llength $reserve_nets] || ![llength $clear_nets]} {
  error "eco: [llength $reserve_nets] nets carry the reserve and [llength $clear_nets] its complement"
}

# the loads that read the reserve into other logic, each with its polarity
set reserve_loads {}
foreach polarity {1 0} nets [list $reserve_nets $clear_nets] {
  foreach net $nets {
    foreach iterm [loads_of $net] {
      set inside 0
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && ([$output getNet] in $reserve_nets || [$output getNet] in $clear_nets)} {
          set inside 1
        }
      }
      if {!$inside} {
        lappend reserve_loads [list $polarity $iterm $net]
      }
    }
  }
}

# configuration write
# the age_mask gates' enable is the configuration write or the engine's reset, as the reserved contexts found it
set reset [find_register {reset_engine$_DFF_P_}]
set configuration [dict create reset $reset \
  issue_valid [find_register {u_match_engine.issue_valid$_DFF_P_}] \
  slot0 [find_register {u_match_engine.issue[183]$_DFFE_PP_}] \
  slot1 [find_register {u_match_engine.issue[184]$_DFFE_PP_}] \
  slot2 [find_register {u_match_engine.issue[185]$_DFFE_PP_}] \
  op0 [find_register {u_match_engine.issue[181]$_DFFE_PP_}] \
  op1 [find_register {u_match_engine.issue[182]$_DFFE_PP_}]]
set gate_enables {}
for {set bit 0} {$bit < 16} {incr bit} {
  set driver [driver_of [net_of [find_register [format {u_match_engine.age_mask[%d]$_DFFE_PP_} $bit]] CLK]]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "eco: age_mask\[$bit\] is not clocked by a clock gate"
  }
  lappend gate_enables [net_of [[$driver getInst] getName] ENA]
}
set gate_enables [lsort -unique $gate_enables]
if {[llength $gate_enables] != 1} {
  error "eco: the age_mask clock gates have [llength $gate_enables] enables"
}
set write_enable [lindex $gate_enables 0]
check_function "age_mask clock enable" $write_enable $configuration \
  {$reset | ($issue_valid & ~$slot0 & ~$slot1 & ~$slot2 & $op0 & ~$op1)}

# context bit 10 of the issued operation, from every header queue entry
set context10 [find_register {u_match_engine.issue[171]$_DFFE_PP_}]
set entries {}
for {set entry 0} {$entry < 8} {incr entry} {
  lappend entries [find_register [format {u_hdr_ingress.g_op[%d].entry[162]$_DFF_P_} $entry]]
}
set sources [cone_sources [net_of $context10 D]]
foreach name $entries {
  if {$name ni $sources} {
    error "eco: $context10 does not load $name"
  }
}

# credit_reserve
# the flop and its next state stand in the spare group nearest the age_mask clock gates, whose enable it reads:
# next = ~reset & (enable ? context10 : credit_reserve), with enable the configuration write or the reset;
# the reserve's gate stands in the group nearest the reserve's loads
lassign [centre_of [lmap load $reserve_loads { lindex $load 1 }]] load_x load_y
set gate_group [spare_group_near $load_x $load_y {}]
lassign [centre_of [lmap iterm [$write_enable getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]] enable_x enable_y
set group [spare_group_near $enable_x $enable_y [list $gate_group]]
set flop [spare_cell $group 0 SDFHx1_ASAP7_75t_L]
lappend eco_registers [list $flop u_match_engine.credit_reserve]
set credit_reserve_n [net_of $flop QN]
set reset_nets [nets_computing [dict create reset $reset] {~$reset}]
lassign [[$block findInst $flop] getLocation] flop_x flop_y
set reset_n [nearest_net $reset_nets $flop_x $flop_y]
if {$reset_n eq ""} {
  error "eco: no net carries the complement of reset_engine"
}

set enable_n [eco_net eco3_write_enable_n]
set inverter [spare_cell $group 5 INVx1_ASAP7_75t_L]
spare_wire $inverter [dict create A $write_enable Y $enable_n]
set select [eco_net eco3_credit_reserve_select]
set mux [spare_cell $group 8 AOI22x1_ASAP7_75t_L]
spare_wire $mux [dict create A1 $write_enable A2 [net_of $context10 QN] B1 $enable_n B2 $credit_reserve_n Y $select]
set next_n [eco_net eco3_credit_reserve_next_n]
set nand [spare_cell $group 2 NAND2x1_ASAP7_75t_L]
spare_wire $nand [dict create A $reset_n B $select Y $next_n]
set next [eco_net eco3_credit_reserve_next]
set inverter [spare_cell $group 15 INVx1_ASAP7_75t_L]
spare_wire $inverter [dict create A $next_n Y $next]
spare_wire $flop [dict create D $next]
puts "eco: credit_reserve in spare group $group, reset from [$reset_n getName], write enable [$write_enable getName]"

# the reserve acts only while credit_reserve is set
# the complement's loads lie on the ring's slowest paths, so they take the gated complement from a spare NAND3 on
# the complement's own AND3 inputs and a NAND2, as deep as the AND3 itself, the more critical half from the stronger
# NAND2; the reserve's own loads take the complement through a NOR
if {[llength $reserve_nets] != 1 || [llength $clear_nets] != 1} {
  error "eco: the gate expects one net for the reserve and one for its complement"
}
set clear_driver [[driver_of [lindex $clear_nets 0]] getInst]
set and_inputs {}
foreach iterm [$clear_driver getITerms] {
  if {[$iterm isInputSignal]} {
    lappend and_inputs [[$iterm getMTerm] getName] [$iterm getNet]
  }
}
set and_columns [columns {A B C}]
if {[llength $and_inputs] != 6 || [cell_value [[$clear_driver getMaster] getName] Y \
    [list A [dict get $and_columns A] B [dict get $and_columns B] C [dict get $and_columns C]] [dict get $and_columns mask]] \
    != ([dict get $and_columns A] & [dict get $and_columns B] & [dict get $and_columns C])} {
  error "eco: the reserve's complement comes from [[$clear_driver getMaster] getName], not a three-input AND"
}
# the flop's x1 output reaches the gate group through its own group's buffer, since the wire between the groups can
# be over 100 um long
set credit_reserve_far [eco_net eco3_credit_reserve_far]
set buffer [spare_cell $group 1 BUFx2_ASAP7_75t_L]
spare_wire $buffer [dict create A $credit_reserve_n Y $credit_reserve_far]
set credit_reserve [eco_net eco3_credit_reserve]
set inverter [spare_cell $gate_group 5 INVx1_ASAP7_75t_L]
spare_wire $inverter [dict create A $credit_reserve_far Y $credit_reserve]
set gated [eco_net eco3_reserve]
set nor [spare_cell $gate_group 12 NOR2x1_ASAP7_75t_L]
spare_wire $nor [dict create A [lindex $clear_nets 0] B $credit_reserve_far Y $gated]
set fast_reserve [eco_net eco3_reserve_early]
set nand [spare_cell $gate_group 4 NAND3x1_ASAP7_75t_L]
spare_wire $nand [dict create A [dict get $and_inputs A] B [dict get $and_inputs B] C [dict get $and_inputs C] Y $fast_reserve]
set clear_loads {}
foreach load $reserve_loads {
  lassign $load polarity iterm net
  if {$polarity} {
    eco_move $iterm $gated
    continue
  }
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  lappend clear_loads [list $iterm [get_property $pin slack_max]]
}
set clear_loads [lsort -real -index 1 $clear_loads]
set first [eco_net eco3_reserve_n_0]
set rest [eco_net eco3_reserve_n_1]
set nand [spare_cell $gate_group 3 NAND2x2_ASAP7_75t_L]
spare_wire $nand [dict create A $fast_reserve B $credit_reserve Y $first]
set nand [spare_cell $gate_group 2 NAND2x1_ASAP7_75t_L]
spare_wire $nand [dict create A $fast_reserve B $credit_reserve Y $rest]
set position 0
set split [expr {([llength $clear_loads] + 1) / 2}]
foreach load $clear_loads {
  eco_move [lindex $load 0] [expr {$position < $split ? $first : $rest}]
  incr position
}
puts [format "eco: reserve gated in spare group %s, %d loads, the complement's slowest at %.1f and %.1f ps" \
  $gate_group [llength $reserve_loads] [lindex $clear_loads 0 1] [lindex $clear_loads 1 1]]

# context bit 10 of a configuration operation
# the queue entries take header bit 18 also for HOP_CONFIG, through a spare group next to them
set port_registers [dict create hold_valid [find_register {u_hdr_ingress.u_port.hold_valid$_DFF_P_}]]
set header18 [header_bit port_registers 18]
set kind1 [header_bit port_registers 1]
set message_context [net_of [lindex $entries 0] D]
set message_loads [lsort [lmap iterm [loads_of $message_context] {
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}]]
if {$message_loads ne [lsort [lmap name $entries { string cat $name /D }]]} {
  error "eco: [$message_context getName] feeds more than context bit 10 of the queue entries"
}
check_function "context bit 10 of a header" $message_context $port_registers "$header18 & ~$kind1"

set config_terms {}
foreach bit {0 1 8 9 10 11 12 13 14 15} {
  set value [header_bit port_registers $bit]
  lappend config_terms [expr {$bit == 1 ? $value : "~$value"}]
}
set config_op [net_of [find_register {u_hdr_ingress.g_op[0].entry[168]$_DFF_P_}] D]
check_function "HOP_CONFIG of the header op" $config_op $port_registers [join $config_terms " & "]

set header_registers [dict filter $port_registers key hold_valid hold18 port18]
set header_bit18 {}
foreach iterm [[[driver_of $message_context] getInst] getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && [cone_within $net [dict values $header_registers]]
      && [cone_table $net [dict values $header_registers]] == [expected_table $header_registers $header18]} {
    set header_bit18 $net
  }
}
if {$header_bit18 eq ""} {
  error "eco: no input of the context bit 10 gate is header bit 18"
}

lassign [centre_of [loads_of $message_context]] entry_x entry_y
set queue_group [spare_group_near $entry_x $entry_y [list $group $gate_group]]
set context_n [eco_net eco3_header_context10_n]
set gate [spare_cell $queue_group 10 AOI21x1_ASAP7_75t_L]
set context_next [eco_net eco3_header_context10]
foreach iterm [loads_of $message_context] {
  eco_move $iterm $context_next
}
spare_wire $gate [dict create A1 $header_bit18 A2 $config_op B $message_context Y $context_n]
set inverter [spare_cell $queue_group 5 INVx1_ASAP7_75t_L]
spare_wire $inverter [dict create A $context_n Y $context_next]
puts "eco: context bit 10 in spare group $queue_group, header bit 18 from [$header_bit18 getName], HOP_CONFIG from [$config_op getName]"
