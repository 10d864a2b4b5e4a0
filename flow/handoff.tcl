set views $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
file mkdir $views

# a corner's views are written in a session that loads that corner alone: with both loaded, the fast
# timing model took the slow corner's minimum period (985.4 ps for 571.1 on the base of signoff-06), and
# the constraints' reference pin is the register nearest the mean arrival over both corners, which the
# sign-off, timing each corner in a session of its own, does not use
lassign [split $step _] mode corner
if {$corner in {slow fast}} {
  set ::env(FLOW_CORNERS) $corner
}

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# timing on the extracted wires of the final layout, read as the finish stage reads them
# the constraints are read again between two reads of the parasitics, because their reference pin is fixed when
# they are read and must be the register nearest the mean arrival on the extracted tree
read_extraction $build/6_final.spef
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_extraction $build/6_final.spef

switch $mode {
  views {
    # the abstract, netlist and layout do not depend on the corner
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells [concat $fill_cells $tap_master] $views/$design.v
    file copy -force $build/6_final.spef $views/$design.spef
    file copy -force $build/6_final.gds $views/$design.gds
    write_pin_order $views/${design}_pin_order.txt
  }
  func {
    # the timing model holds the port arcs at this corner
    write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib
    write_sdc -no_timestamp $views/${design}_func_$corner.sdc
    puts [format "handoff: %s corner, setup %.1f ps, hold %.1f ps" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  shift {
    write_sdc -no_timestamp $views/${design}_shift_$corner.sdc
  }
  default {
    error "handoff: unknown step $step"
  }
}
if {$corner ne ""} {
  puts "handoff: $mode $corner reference pin [get_full_name [lindex [at_mean_arrival clk] end]]"
}
