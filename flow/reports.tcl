proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] ($corner)"
  }
  return [expr {($early + $late) / 2.0}]
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $mean [lindex $sorted 0] [lindex $sorted end]]
}

proc sram_clock_pins {} {
  global sram_clock_pin
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$sram_clock_pin]
    }
  }
  return $pins
}

proc port_register_pins {} {
  set group [[ord::get_db_block] findGroup port_registers]
  if {$group eq "NULL"} {
    error "the placement group port_registers is missing"
  }
  set pins {}
  foreach inst [$group getInsts] {
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
    }
  }
  return $pins
}

# insertion delay, skew, port registers against the mean and the SRAM offset at each corner
proc report_clock_plan {stage file} {
  set out [open $file w]
  set port_pins [port_register_pins]
  set sram_pins [sram_clock_pins]
  set lines {}
  foreach corner {slow fast} {
    set sinks [dict get [::clock_arrival::sinks clk] $corner]
    foreach pin $sram_pins {
      dict unset sinks $pin
    }
    set mean [::clock_arrival::mean $sinks]
    lassign [summary [dict values $sinks]] - earliest latest
    set ports [lmap pin $port_pins { clock_arrival $pin $corner }]
    set port_off [tcl::mathfunc::max {*}[lmap time $ports { expr {abs($time - $mean)} }]]
    lassign [summary $ports] - port_earliest port_latest
    set srams [lmap pin $sram_pins { clock_arrival $pin $corner }]
    lassign [summary $srams] - sram_earliest sram_latest
    lappend lines [format "%s: %s: register arrival mean %.1f ps, %.1f to %.1f, skew %.1f ps over %d pins" \
      $stage $corner $mean $earliest $latest [expr {$latest - $earliest}] [dict size $sinks]]
    lappend lines [format "%s: %s: port registers %.1f to %.1f ps, at most %.1f ps off the mean over %d pins" \
      $stage $corner $port_earliest $port_latest $port_off [llength $ports]]
    lappend lines [format "%s: %s: SRAM clock %.1f to %.1f ps, offset %.1f to %.1f ps before the mean" \
      $stage $corner $sram_earliest $sram_latest [expr {$mean - $sram_latest}] [expr {$mean - $sram_earliest}]]
  }
  set inputs [get_pins {*/addr_in* */wd_in* */ce_in */we_in}]
  set outputs [get_pins */rd_out*]
  lappend lines [format "%s: SRAM inputs setup %.1f ps at SS, hold %.1f ps at FF, read data setup %.1f ps at SS" $stage \
    [path_slack -to $inputs -path_delay max -corner slow] [path_slack -to $inputs -path_delay min -corner fast] \
    [path_slack -from $outputs -path_delay max -corner slow]]
  foreach pin $sram_pins {
    puts $out [format "%s slow %.1f fast %.1f" [get_full_name $pin] [clock_arrival $pin slow] [clock_arrival $pin fast]]
  }
  foreach line $lines {
    puts $line
    puts $out $line
  }
  close $out
}

proc path_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} {
    error "no path for $args"
  }
  return [get_property [lindex $paths 0] slack]
}

proc drc_markers {file} {
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $count
}

proc read_extraction {spef} {
  foreach corner $::flow_corners {
    read_spef -corner $corner $spef
  }
}
