source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] scan.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_name {inst pin} {
  return [string map {[ \\[ ] \\]} [$inst getName]]/$pin
}

# scan shift: hold repair under the shift constraints, which alone time the scan inputs
# the functional mode has no hold check from scan_in, so this runs in a session of its own on the finished tree
if {[info exists ::env(CTS_STEP)] && $::env(CTS_STEP) eq "shift"} {
  set ::clock_tree_built 1
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  set_dont_touch [get_cells {sram_clock_* clock_delay_* port_buffer_* spare_clock_*}]
  set_dont_touch [get_nets {sram_clock_* clock_delay_*}]
  estimate_parasitics -placement
  puts [format "cts_shift: before repair, hold %.1f ps at SS, %.1f ps at FF" \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
  repair_hold -hold_margin $shift_hold_margin -max_buffer_percent $hold_buffer_share

  # the scan inputs get a wider margin, added before their first flop, because only this mode checks their hold and
  # sign-off saw the routed block 35 ps below the estimate here, with a chain starting on a late clock gate
  set delays 0
  foreach port [get_ports {scan_in[*]}] {
    for {set round 0} {$round < 8} {incr round} {
      estimate_parasitics -placement
      set path [lindex [find_timing_paths -from $port -path_delay min -sort_by_slack -group_path_count 1] 0]
      if {[get_property $path slack] >= $scan_in_hold_margin} break
      insert_buffer -buffer_cell $port_buffer -load_pins [get_property $path endpoint] \
        -buffer_name scan_in_delay_$delays -net_name scan_in_delay_$delays
      incr delays
    }
  }
  puts "cts_shift: $delays delay buffers on the scan inputs"
  detailed_placement
  global_connect
  check_supply_pins cts_shift
  check_placement -verbose -report_file_name $build/4_cts_shift_legal.rpt
  estimate_parasitics -placement
  report_checks -path_delay min -corner slow -group_path_count 20 -format full_clock_expanded > $build/4_cts_shift_hold.rpt
  puts [format "cts_shift: hold %.1f ps at SS, %.1f ps at FF" [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
  write_def $build/4_cts.def
  exit
}

# a buffer at the pin of every port that meets anything but a buffer or an inverter
# clk is left to the trees, whose root buffers it will feed
# a north input that loads one register gets a delay cell, because its minimum delay of 0 ps from the mean arrival,
# with the derates, leaves the register about 40 ps short of hold at FF; the south inputs run far and keep a buffer
set port_buffers 0
set delayed_inputs 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] eq "clk" || $net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  set loads [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if {[llength $loads] && [llength [lsearch -all -inline -not -regexp $loads {^(BUF|INV)}]] == 0} continue
  set port_master [$db findMaster $port_buffer]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$bterm getIoType] eq "INPUT" && [$pin_box yMax] == [[$block getDieArea] yMax]
      && [llength $loads] == 1 && [string match SDFH* [lindex $loads 0]]} {
    set port_master [$db findMaster $input_port_buffer]
    incr delayed_inputs
  }
  set buffer [odb::dbInst_create $block $port_master port_buffer_$port_buffers]
  # the port keeps a net of its own name, or a netlist written from the layout joins the two nets
  $net rename port_net_$port_buffers
  set outer [odb::dbNet_create $block [$bterm getName]]
  $bterm disconnect
  $bterm connect $outer
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $outer
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$port_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
detailed_placement
global_connect
puts "cts: $port_buffers port buffers added, $delayed_inputs of them delay cells"

# clock wires on M5 for the tree's estimates
set_wire_rc -clock -layer $clock_wire_layer

# SRAM clock pins off the register tree
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $sram_clock_pin]
  set root_net [$iterm getNet]
  $iterm disconnect
  lappend sram_pins $iterm
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off [$root_net getName]"

# spare flops off the tree as well, so that the builder sees the logic's registers alone; they get a branch of
# their own once the register tree is built
set spare_clock_pins {}
foreach inst [$block getInsts] {
  if {[string match spare_*_0 [$inst getName]]} {
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    lappend spare_clock_pins $iterm
  }
}

# register tree
# the skew bound keeps the builder from spending skew on timing, which would move the port registers off the mean
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
set_propagated_clock [all_clocks]
detailed_placement

# the clock port must feed a tree, not registers directly
set direct 0
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    incr direct
  }
}
if {$direct} {
  insert_buffer -net [$root_net getName] -buffer_cell $clock_root_buffer -buffer_name clock_root -net_name clock_root
  puts "cts: $direct registers on the clock port, buffered"
}

# SRAM branch
# a buffer for each channel, where the two clock pins of a pair face each other, one for the channels on each side
# of the clock gap, and a root at the north end of the gap
set pin_places {}
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] - x y
  lappend pin_places [list $iterm $x $y]
}
set pin_places [lsort -integer -index 1 $pin_places]
set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set gap_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
proc branch_buffer {name master x y output} {
  global db
  set inst [odb::dbInst_create [ord::get_db_block] [$db findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm Y] connect $output
  return $inst
}
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}
set top_y 0
set sides {}
for {set channel 0} {$channel < [llength $pin_places] / 2} {incr channel} {
  lassign [lindex $pin_places [expr {2 * $channel}]] west west_x west_y
  lassign [lindex $pin_places [expr {2 * $channel + 1}]] east east_x east_y
  set net [clock_net sram_clock_$channel]
  $west connect $net
  $east connect $net
  set x [expr {($west_x + $east_x) / 2.0}]
  set y [expr {max($west_y, $east_y) + 1.5 * $dbu}]
  set buffer [branch_buffer sram_clock_buffer_$channel $sram_branch_buffer $x $y $net]
  dict lappend sides [expr {$x < $gap_x ? "west" : "east"}] [list $buffer $x]
  set top_y [expr {max($top_y, $west_y, $east_y)}]
}
set trunk [clock_net sram_clock_trunk]
dict for {side buffers} $sides {
  set net [clock_net sram_clock_$side]
  set x [expr {[tcl::mathop::+ {*}[lmap buffer $buffers { lindex $buffer 1 }]] / double([llength $buffers])}]
  foreach buffer $buffers {
    [[lindex $buffer 0] findITerm A] connect $net
  }
  set buffer [branch_buffer sram_clock_buffer_$side $clock_root_buffer $x [expr {$top_y + 3 * $dbu}] $net]
  [$buffer findITerm A] connect $trunk
}
set root [branch_buffer sram_clock_root $clock_root_buffer $gap_x [expr {$top_y + 3 * $dbu}] $trunk]
detailed_placement
global_connect
estimate_parasitics -placement

# the branch taps the clock port net, the earliest point of the tree, and where it still arrives too late the
# register tree gets delay stages ahead of its root
set ::clock_tree_built 1
lassign $sram_offset_fast offset_least offset_most
set offset_aim [expr {$offset_least + 10}]
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    set tree_root $iterm
  }
}
[$root findITerm A] connect $root_net
set stages 0
while 1 {
  estimate_parasitics -placement
  set mean_fast [mean_clock_arrival clk fast]
  set sram_arrivals [lmap iterm $sram_pins { clock_arrival [get_pins [pin_name [$iterm getInst] $sram_clock_pin]] fast }]
  set latest [tcl::mathfunc::max {*}$sram_arrivals]
  set earliest [tcl::mathfunc::min {*}$sram_arrivals]
  set offset [expr {$mean_fast - $latest}]
  puts [format "cts: %d delay stages, SRAM clock %.1f to %.1f ps, register mean %.1f ps, offset %.1f to %.1f ps at FF" \
    $stages $earliest $latest $mean_fast $offset [expr {$mean_fast - $earliest}]]
  if {$offset >= $offset_aim || $stages == 4} break
  set root_pin [pin_name [$tree_root getInst] [[$tree_root getMTerm] getName]]
  insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $root_pin] \
    -buffer_name clock_delay_$stages -net_name clock_delay_$stages
  detailed_placement
  incr stages
}
# spare branch
# tapped where the register tree starts and built by the tree builder for the spare flops alone, then delayed
# ahead of its root until its flops arrive with the registers at FF, so that a change that takes a spare flop
# sees the clock that its neighbours see
set spare_net [clock_net spare_clock]
foreach iterm $spare_clock_pins {
  $iterm connect $spare_net
}
lassign [[$tree_root getInst] getLocation] root_x root_y
set spare_root [branch_buffer spare_clock_root $clock_root_buffer $root_x $root_y $spare_net]
[$spare_root findITerm A] connect [$tree_root getNet]
clock_tree_synthesis -clk_nets spare_clock -buf_list $clock_buffers -max_skew $clock_max_skew -max_slew $clock_max_slew
detailed_placement
set spare_stages 0
while 1 {
  estimate_parasitics -placement
  set spare_arrivals [lmap iterm $spare_clock_pins { clock_arrival [get_pins [pin_name [$iterm getInst] CLK]] fast }]
  set spare_mean [expr {[tcl::mathop::+ {*}$spare_arrivals] / [llength $spare_arrivals]}]
  if {$mean_fast - $spare_mean < $spare_delay_step || $spare_stages == 8} break
  insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins [pin_name $spare_root A]] \
    -buffer_name spare_clock_delay_$spare_stages -net_name spare_clock_delay_$spare_stages
  detailed_placement
  incr spare_stages
}
puts [format "cts: spare branch, %d delay stages, spare flops at %.1f ps against the register mean of %.1f ps at FF" \
  $spare_stages $spare_mean $mean_fast]

report_checks -path_delay min -corner fast -to [get_pins */ce_in] \
  -format full_clock_expanded -fields {slew cap fanout} -group_path_count 3 > $build/4_cts_sram_branch.rpt
if {$offset < $offset_least} {
  error [format "cts: the SRAM clock is only %.1f ps ahead of the register mean at FF" $offset]
}
if {$mean_fast - $earliest > $offset_most} {
  puts [format "cts: the earliest SRAM clock is %.1f ps ahead of the register mean at FF" [expr {$mean_fast - $earliest}]]
}
# port budgets follow the tree
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan chains in clock order
scan_restitch_by_leaf
estimate_parasitics -placement
set_dont_touch [get_cells {sram_clock_* clock_delay_* port_buffer_* spare_clock_*}]
set_dont_touch [get_nets {sram_clock_* clock_delay_*}]
report_clock_plan cts_tree $build/4_cts_tree_clock.rpt
puts [format "cts: after the tree, setup %.1f ps at SS, hold %.1f ps at FF, setup TNS %.1f ps" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast] [total_negative_slack -max]]

report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $build/4_cts_tree_hold.rpt
write_def $build/4_cts_tree.def

# setup at SS, then hold at FF
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
detailed_placement
global_connect
check_supply_pins cts
check_placement -verbose -report_file_name $build/4_cts_legal.rpt
estimate_parasitics -placement

# reports
report_clock_plan cts $build/4_cts_clock.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} > $build/4_cts_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $build/4_cts_hold.rpt
report_checks -path_delay min -corner fast -to [get_pins {*/addr_in* */wd_in* */ce_in */we_in}] -group_path_count 5 \
  >> $build/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/4_cts_limits.rpt

set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "cts: setup %.1f ps at SS, TNS %.1f ps, hold %.1f ps at FF, hold TNS %.1f ps" \
  [worst_slack -max -corner slow] [total_negative_slack -max] [worst_slack -min -corner fast] [total_negative_slack -min]]
puts [format "cts: %d cells, %.0f um2" $cells $area]

write_def $build/4_1_cts.def
