set views $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
file mkdir $views

# a corner's views are written in a session that loads that corner alone, because with both loaded the fast
# timing model took the slow corner's minimum period (985.4 ps for 571.1 on the base of signoff-06)
lassign [split $step _] handoff_mode handoff_corner
if {$handoff_corner in {slow fast}} {
  set ::env(FLOW_CORNERS) $handoff_corner
}

# the constraints count from the register that the sign-off command timed this mode and corner with, which they
# take from the command's own constraints: the register nearest the mean arrival moves with the extraction and
# the session, so a pick of this session's own could name another register a fraction of a picosecond away
if {$handoff_corner ne ""} {
  set file [open $::env(HANDOFF_REFERENCE)]
  set timed [read $file]
  close $file
  set pins [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]*\}\]} $timed]]
  if {[llength $pins] != 1 || ![regexp {\{([^\}]*)\}} [lindex $pins 0] -> handoff_reference]} {
    error "handoff: $::env(HANDOFF_REFERENCE) names [llength $pins] reference pins, not one"
  }
  set file [open $::env(FUNC_SDC)]
  set text [read $file]
  close $file
  set call {[at_mean_arrival clk]}
  if {[llength [regexp -all -inline -- [string map {[ \\[ ] \\]} $call] $text]] != 1} {
    error "handoff: $::env(FUNC_SDC) does not take its budgets from one call of at_mean_arrival"
  }
  set text [string map [list $call "\[list -clock clk -reference_pin \[get_pins {$handoff_reference}\]\]"] $text]
  set constraints [file join $::env(FLOW_BUILD) handoff_$step.sdc]
  set file [open $constraints w]
  puts -nonewline $file $text
  close $file
  set ::env(FUNC_SDC) $constraints
}

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# timing on the extracted wires of the final layout, read as the finish stage reads them
# the constraints are read again between two reads of the parasitics, as a load set before them is timed wrongly
# until they are read again
read_extraction $build/6_final.spef
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_extraction $build/6_final.spef

switch $handoff_mode {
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
    write_timing_model -corner $handoff_corner -library_name ${design}_$handoff_corner $views/${design}_$handoff_corner.lib
    write_sdc -no_timestamp $views/${design}_func_$handoff_corner.sdc
    puts [format "handoff: %s corner, setup %.1f ps, hold %.1f ps" $handoff_corner \
      [worst_slack -max -corner $handoff_corner] [worst_slack -min -corner $handoff_corner]]
  }
  shift {
    write_sdc -no_timestamp $views/${design}_shift_$handoff_corner.sdc
  }
  default {
    error "handoff: unknown step $step"
  }
}
if {$handoff_corner ne ""} {
  puts "handoff: $handoff_mode $handoff_corner reference pin $handoff_reference, as in sign-off"
}
