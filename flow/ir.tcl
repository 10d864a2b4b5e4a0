source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# each SRAM at full activity, the specification's estimate; cells at the default activity
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
  }
}
report_power -corner slow

# feed points: the M9 straps under bump pads of each rail, VSS pads halfway between VDD pads
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
foreach net {VDD VSS} shift {0.25 0.75} volts [list $slow_supply 0.0] {
  set sources [open $build/ir_$net.vsrc w]
  for {set x [expr {$shift * $bump_pitch}]} {$x < $width} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$shift * $bump_pitch}]} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
      puts $sources "$x, $y, $bump_size, $volts"
    }
  }
  close $sources
  analyze_power_grid -net $net -corner slow -vsrc $build/ir_$net.vsrc -voltage_file $build/ir_$net.csv
}
