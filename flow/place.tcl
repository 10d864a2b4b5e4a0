source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
set block [ord::get_db_block]

# port registers along the pin field
# each north port is registered next to its pin, so the flops that load an input or drive an output,
# through port buffers and the inverter behind a QN-only flop at most, are held to a band under the pins
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set port_registers {}
foreach bterm [$block getBTerms] {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMax] != [$die yMax]} continue
  foreach inst [port_flops [$bterm getNet] [string tolower [$bterm getIoType]]] {
    dict set port_registers [$inst getName] $inst
  }
}
set band_area 0.0
dict for {name inst} $port_registers {
  set master [$inst getMaster]
  set band_area [expr {$band_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set band_height [expr {ceil($band_area / $port_band_density / ([$core dx] / $dbu) / $row_height) * $row_height}]
set region [odb::dbRegion_create $block port_band]
odb::dbBox_create $region [$core xMin] [expr {[$core yMax] - round($band_height * $dbu)}] [$core xMax] [$core yMax]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region port_registers]
dict for {name inst} $port_registers {
  $group addInst $inst
}
puts [format "place: %d port registers in a band of %.2f um under the north pins" [dict size $port_registers] $band_height]

# first placement, for wire length alone, gives the scan order
global_placement -density $place_density
scan_stitch

# timing-driven placement from there, with the chains in
global_placement -timing_driven -incremental -density $place_density

# spare groups on the free sites nearest their lattice points, fixed from here on, their flops added to the chains;
# the logic keeps its places but for legalisation around them
spare_insert
hold_spares
scan_insert [lmap inst [$block getInsts] { expr {[string match spare_*_0 [$inst getName]] ? $inst : [continue]} }]
estimate_parasitics -placement

# every endpoint timed in the functional mode
# check_setup also lists what only set_max_delay times (the reset pin), so each item is looked up before it counts
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -loops
set setup_messages [sta::redirect_string_end]
puts -nonewline $setup_messages
set untimed {}
foreach line [split $setup_messages \n] {
  if {![regexp {^  (\S+)$} $line -> name]} continue
  set pins [get_pins -quiet $name]
  set ports [get_ports -quiet $name]
  sta::redirect_string_begin
  if {[llength $ports] && [get_property [lindex $ports 0] direction] eq "input"} {
    report_checks -from $ports -format end
  } else {
    report_checks -to [concat $pins $ports] -format end
  }
  if {[regexp {No paths} [sta::redirect_string_end]]} {
    lappend untimed $name
  }
}
if {[llength $untimed]} {
  error "place: untimed in the functional mode: [lrange $untimed 0 9]"
}

# repair and legalisation
repair_design
detailed_placement
global_connect
check_supply_pins place
check_placement -verbose -report_file_name $build/3_place_legal.rpt
estimate_parasitics -placement

# reports at the slow corner with an ideal clock, hold at the fast one
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} > $build/3_place_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $build/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/3_place_limits.rpt
sta::redirect_string_begin
check_routability -report_file $build/3_place_congestion.rpt
set congestion [sta::redirect_string_end]
puts -nonewline $congestion

set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set wns [worst_slack -max]
puts [format "place: worst slack %.1f ps, total negative slack %.1f ps, hold %.1f ps (ideal clock)" \
  $wns [total_negative_slack -max] [worst_slack -min]]
puts [format "place: %d cells, %.0f um2, SLVT %.1f%%" $cells $area [expr {100.0 * $slvt / $cells}]]
regexp {GRT-9041\] (.*)} $congestion -> routing
puts "place: routing estimate: $routing"
if {$wns < $wns_target} {
  puts "place: worst slack is below the target of $wns_target ps"
}

write_def $build/3_place.def
write_verilog -remove_cells $tap_master $build/3_place.v
