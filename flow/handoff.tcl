set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
set views $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
file mkdir $views

# timing on the extracted wires of the final layout, as the finish stage left them
read_extraction $build/6_final.spef
set_propagated_clock [all_clocks]

# constraints of one mode with the port budgets worked out on the built tree
if {$step eq "shift"} {
  write_sdc -no_timestamp $views/${design}_shift.sdc
  exit
}

# the abstract, netlist and layout do not depend on the corner, so the slow session writes them
if {$step eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells [concat $fill_cells $tap_master] $views/$design.v
  write_sdc -no_timestamp $views/${design}_func.sdc
  file copy -force $build/6_final.spef $views/$design.spef
  file copy -force $build/6_final.gds $views/$design.gds
  write_pin_order $views/${design}_pin_order.txt
}

# the timing model holds the port arcs at this corner
write_timing_model -corner $step -library_name ${design}_$step $views/${design}_$step.lib
puts [format "handoff: %s corner, setup %.1f ps, hold %.1f ps" $step \
  [worst_slack -max -corner $step] [worst_slack -min -corner $step]]
