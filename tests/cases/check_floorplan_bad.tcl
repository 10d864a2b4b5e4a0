set block [ord::get_db_block]
set die [$block getDieArea]

# settings that let signals onto the supply layers, and an outline off the frozen one
set signal_layers M2-M9
set die_size {330.00 181.71}

# a macro turned so that its pins face away from the channel
set macro [$block findInst {u_match_engine.u_prq.g_way\[0\].u_sram.u_macro}]
$macro setPlacementStatus PLACED
$macro setOrient R0

# a cell inside the keep-out east of the UMQ pair
set neighbour [[$block findInst {u_match_engine.u_umq.g_way\[1\].u_sram.u_macro}] getBBox]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![string match TAP* [[$inst getMaster] getName]]} break
}
$inst setLocation [expr {[$neighbour xMax] + 500}] [expr {[$neighbour yMin] + 27000}]

# the LSB of the header bus after bit 2, and the clock on the east edge
set third [lindex [[lindex [[$block findBTerm {hdr_data[2]}] getBPins] 0] getBoxes] 0]
place_pin -pin_name {hdr_data[0]} -layer M5 -location [list [expr {([$third xMin] + 200) / 1000.0}] [expr {[$die yMax] / 1000.0}]] \
  -force_to_die_boundary
place_pin -pin_name clk -layer M4 -location [list [expr {[$die xMax] / 1000.0}] 100.0] -force_to_die_boundary

# one scan flop cut out of its chain
set flop [lindex [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }] 100]
[$flop findITerm SI] disconnect

# a spare cell moved by one site pitch, a spare input taken off its tie, the groups of the first north row removed,
# and a spare flop moved behind a clock gate
set moved [$block findInst spare_12_3]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 54}] $y
[[$block findInst spare_15_2] findITerm A] disconnect
foreach inst [$block getInsts] {
  if {[regexp {^spare_0[0-8]_} [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} break
}
set spare_flop [$block findInst spare_20_0]
[$spare_flop findITerm CLK] disconnect
[$spare_flop findITerm CLK] connect [[$inst findITerm GCLK] getNet]
