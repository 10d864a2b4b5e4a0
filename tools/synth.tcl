set out $::env(SYNTH_DIR)
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(THREADS)

# slow corner, logic in LVT and SLVT
foreach vt {LVT SLVT} {
  read_liberty $library/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}

# flops and clock gates in LVT only
read_liberty $library/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $library/fakeram_256x128.lib

# barred cells
# DFFHQx4 has no scan twin and the scan cells come in after the floorplan, so every flop must be a DFFHQN
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef/fakeram_256x128.lef

# registers keep their names and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells ICGx1_ASAP7_75t_L

read_rtl -top tmu {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

synthesize -stages $out/stages

write_hints $out/hints
write_netlist $out/tmu.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt

# cell counts: logic cells leave out buffers, ties and macros
set counts [dict create cells 0 logic 0 registers 0 clock_gates 0 buffers 0 ties 0 macros 0]
set areas [dict create cells 0.0 macros 0.0]
set usage [open $out/cells.txt]
foreach line [split [read $usage] \n] {
  if {[llength $line] != 3 || ![string is integer [lindex $line 0]]} continue
  lassign $line count area cell
  if {![string match *_ASAP7_* $cell] && $cell ne "fakeram_256x128"} continue
  if {$cell eq "fakeram_256x128"} {
    dict incr counts macros $count
    dict set areas macros $area
    continue
  }
  dict incr counts cells $count
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  switch -glob $cell {
    BUF* { dict incr counts buffers $count }
    TIE* { dict incr counts ties $count }
    default { dict incr counts logic $count }
  }
  switch -glob $cell {
    DFF* { dict incr counts registers $count }
    ICG* { dict incr counts clock_gates $count }
  }
}
close $usage
set summary [open $out/summary.txt w]
foreach key {cells logic registers clock_gates buffers ties macros} {
  puts $summary [format "%-12s %7d" $key [dict get $counts $key]]
}
puts $summary [format "%-12s %9.1f um2" cell_area [dict get $areas cells]]
puts $summary [format "%-12s %9.1f um2" macro_area [dict get $areas macros]]
close $summary
