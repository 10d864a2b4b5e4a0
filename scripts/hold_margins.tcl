# worst hold slack at the ports, between registers and at the SRAM inputs, on the final layout's extracted wires
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]
read_extraction $::env(LAYOUT_SPEF)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_extraction $::env(LAYOUT_SPEF)

proc worst_hold {corner args} {
  set paths [find_timing_paths -path_delay min -corner $corner {*}$args -group_path_count 1]
  if {![llength $paths]} {
    error "hold_margins: no path $args"
  }
  return [get_property [lindex $paths 0] slack]
}

# in scan shift only the scan inputs and the links between flops carry hold
if {[string match *shift* $::env(FUNC_SDC)]} {
  foreach corner {fast slow} {
    puts [format "hold_margins: shift %s: scan inputs %.1f ps, register to register %.1f ps" $corner \
      [worst_hold $corner -from [get_ports {scan_in[*]}]] \
      [worst_hold $corner -from [all_registers -clock_pins] -to [all_registers -data_pins]]]
  }
  exit
}
set inputs [get_ports {hdr_data* hdr_valid cmd_data* cmd_valid pld_* cpl_ready dlv_ready}]
set outputs [get_ports {hdr_ready cmd_ready pld_ready crd_* cpl_data* cpl_valid dlv_data* dlv_last dlv_valid}]
set sram_inputs [get_pins {*/addr_in* */wd_in* */ce_in */we_in}]
foreach corner {fast slow} {
  puts [format "hold_margins: func %s: north inputs %.1f ps, north outputs %.1f ps, register to register %.1f ps, SRAM inputs %.1f ps" \
    $corner [worst_hold $corner -from $inputs] [worst_hold $corner -to $outputs] \
    [worst_hold $corner -from [all_registers -clock_pins] -to [all_registers -data_pins]] [worst_hold $corner -to $sram_inputs]]
}
