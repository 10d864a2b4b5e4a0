set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# filler in every gap of the rows
# plain fillers only: decap cells dropped in after routing can break spacing to the wires around them
filler_placement $fill_cells
global_connect
check_supply_pins finish
check_placement -verbose -report_file_name $build/6_final_legal.rpt

# final checks on the routed database
drt::check_drc -output_file $build/6_final_drc.rpt
set violations [drc_markers $build/6_final_drc.rpt]
set antennas [check_antennas -report_file $build/6_final_antenna.rpt]
puts "finish: $violations router violations, $antennas antenna violations"

set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$master getName] in $fill_cells} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# layout and netlist before extraction, which drops the router's patches
write_def $build/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $build/6_final.v

# timing on extracted wires
# the constraints are read again between two reads of the parasitics: their port budgets need the extracted tree,
# and a load set after the parasitics is timed wrongly until these are read again
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_extraction $build/6_final.spef
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_extraction $build/6_final.spef
report_clock_plan finish $build/6_final_clock.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} > $build/6_final_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $build/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_final_limits.rpt
puts [format "finish: setup %.1f ps at SS, TNS %.1f ps, hold %.1f ps at FF, hold TNS %.1f ps" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
  [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
puts [format "finish: %d cells, %.0f um2 without fill" $cells $area]
