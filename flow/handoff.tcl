set views $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
file mkdir $views

# a timing view is written in a session that loads its own corner alone: with both loaded, the
# fast view took the slow corner's minimum period (985.4 ps for 571.1 on the base of signoff-06)
if {$step in {slow fast}} {
  set ::env(FLOW_CORNERS) $step
}

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# timing on the extracted wires of the final layout, as the finish stage left them
read_extraction $build/6_final.spef
set_propagated_clock [all_clocks]

switch $step {
  shift {
    # constraints of the shift mode with the port budgets worked out on the built tree
    write_sdc -no_timestamp $views/${design}_shift.sdc
  }
  views {
    # the abstract, netlist, layout and functional constraints do not depend on the corner
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells [concat $fill_cells $tap_master] $views/$design.v
    write_sdc -no_timestamp $views/${design}_func.sdc
    file copy -force $build/6_final.spef $views/$design.spef
    file copy -force $build/6_final.gds $views/$design.gds
    write_pin_order $views/${design}_pin_order.txt
  }
  slow - fast {
    # the timing model holds the port arcs at this corner
    write_timing_model -corner $step -library_name ${design}_$step $views/${design}_$step.lib
    puts [format "handoff: %s corner, setup %.1f ps, hold %.1f ps" $step \
      [worst_slack -max -corner $step] [worst_slack -min -corner $step]]
  }
  default {
    error "handoff: unknown step $step"
  }
}
