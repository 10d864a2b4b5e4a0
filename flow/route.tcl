set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step $::env(ROUTE_STEP)

# timing with the tree, port budgets from its mean arrival
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_dont_touch [get_cells {sram_clock_* clock_delay_* port_buffer_* scan_in_delay_* spare_clock_*}]
set_dont_touch [get_nets {sram_clock_* clock_delay_*}]

# global route on M2 to M7, since M1 holds the cells' own pins and rails and M8 and M9 carry the supply
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# overflow counts tracks over the real capacity, and demand over the reduced capacity that still finds free tracks
# is only reported
proc routed_overflow {command} {
  global overflow
  sta::redirect_string_begin
  {*}$command
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  set overflow 0
  foreach line [split $messages \n] {
    if {[regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; (.*)} $line -> edges tracks rest]} {
      set overflow [expr {[string match "all have free tracks*" $rest] ? 0 : $tracks}]
    }
  }
}
routed_overflow [list global_route -allow_congestion -congestion_report_file $build/5_1_groute_congestion.rpt]
estimate_parasitics -global_routing

proc stage_figures {stage} {
  global block dbu overflow
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "%s: setup %.1f ps at SS, TNS %.1f ps, hold %.1f ps at FF, hold TNS %.1f ps" $stage \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
  puts [format "%s: %d cells, %.0f um2, global route overflow %s" $stage $cells $area $overflow]
}

if {$step eq "global"} {
  stage_figures groute_before_repair

  # repair on global routes, then route the changed nets again
  repair_timing -setup -setup_margin $setup_margin
  repair_hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
  detailed_placement
  global_connect
  check_supply_pins groute
  check_placement -verbose -report_file_name $build/5_1_groute_legal.rpt
  global_route -start_incremental
  routed_overflow {global_route -end_incremental}
  estimate_parasitics -global_routing

  report_clock_plan groute $build/5_1_groute_clock.rpt
  report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} > $build/5_1_groute_paths.rpt
  report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $build/5_1_groute_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_1_groute_limits.rpt
  stage_figures groute
  if {$overflow > $max_overflow} {
    error "groute: $overflow tracks of overflow, see 5_1_groute_congestion.rpt"
  }
  write_def $build/5_1_groute.def
} else {
  # detailed route, only from a global route without overflow
  if {$overflow > $max_overflow} {
    error "route: the global route overflows by $overflow tracks"
  }
  lassign [split $signal_layers -] bottom top
  detailed_route -output_drc $build/5_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
  drt::check_drc -output_file $build/5_route_drc_check.rpt
  set violations [drc_markers $build/5_route_drc_check.rpt]

  # the technology LEF of the kit has no antenna rules, so this is expected to count nothing
  set antennas [check_antennas -report_file $build/5_route_antenna.rpt]
  puts "route: $antennas antenna violations"

  global_connect
  check_supply_pins route
  write_def $build/5_route.def

  # timing on extracted wires, after the DEF is written
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_route.spef
  read_extraction $build/5_route.spef
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  read_extraction $build/5_route.spef
  report_clock_plan route $build/5_route_clock.rpt
  report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} > $build/5_route_paths.rpt
  report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $build/5_route_hold.rpt
  stage_figures route
  puts "route: $violations router violations"
}
