# netlist queries of the metal-only change, the same as those of the reserved-contexts stage
proc find_register {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
    error "eco: no scan flop $name"
  }
  return [$inst getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[string match SDFH* [$master getName]] || [string match ICG* [$master getName]] || [$master isBlock]}
}

# fan-in ends
proc cone_sources {net} {
  set sources {}
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        dict set sources [$bterm getName] 1
      }
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      dict set sources [$inst getName] 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return [lsort [dict keys $sources]]
}

proc cone_within {net registers} {
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      if {[$inst getName] ni $registers} {
        return 0
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return 1
}

# fan-out registers as flop/pin
proc cone_sinks {net} {
  set sinks {}
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach load [loads_of $net] {
      set inst [$load getInst]
      if {[is_register $inst]} {
        dict set sinks [$inst getName]/[[$load getMTerm] getName] 1
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pending [$iterm getNet]
        }
      }
    }
  }
  return [lsort [dict keys $sinks]]
}

# truth tables
# bit k of a table is the value when register i holds bit i of k, so one pass over a cone gives the whole table;
# a register is its RTL value, the complement of its QN
proc columns {registers} {
  set count [llength $registers]
  set width [expr {1 << $count}]
  set columns [dict create mask [expr {(1 << $width) - 1}]]
  set index 0
  foreach name $registers {
    set run [expr {1 << $index}]
    set column [expr {((1 << $run) - 1) << $run}]
    for {set span [expr {2 * $run}]} {$span < $width} {set span [expr {2 * $span}]} {
      set column [expr {$column | ($column << $span)}]
    }
    dict set columns $name $column
    incr index
  }
  return $columns
}

proc cell_value {master pin inputs mask} {
  global cell_expressions
  if {![info exists cell_expressions($master/$pin)]} {
    set function [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
    if {$function eq ""} {
      error "eco: $master/$pin has no logic function"
    }
    set cell_expressions($master/$pin) [regsub -all {\m[A-Za-z_]\w*\M} [string map {! ~ * & + |} $function] {$in(&)}]
  }
  if {$cell_expressions($master/$pin) in {0 1}} {
    return [expr {$cell_expressions($master/$pin) ? $mask : 0}]
  }
  array set in $inputs
  return [expr {[expr $cell_expressions($master/$pin)] & $mask}]
}

proc cone_value {net columns_name values_name} {
  upvar 1 $columns_name columns $values_name values
  if {[dict exists $values $net]} {
    return [dict get $values $net]
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    error "eco: [$net getName] reaches a port"
  }
  set inst [$driver getInst]
  set mask [dict get $columns mask]
  if {[is_register $inst]} {
    if {![dict exists $columns [$inst getName]]} {
      error "eco: [$net getName] reads [$inst getName]"
    }
    set value [expr {~[dict get $columns [$inst getName]] & $mask}]
  } else {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [[$iterm getMTerm] getName] [cone_value [$iterm getNet] columns values]
      }
    }
    set value [cell_value [[$inst getMaster] getName] [[$driver getMTerm] getName] $inputs $mask]
  }
  dict set values $net $value
  return $value
}

proc cone_table {net registers} {
  set columns [columns $registers]
  set values {}
  return [cone_value $net columns values]
}

# expressions in ~ & | over a dict of variable and register
proc expected_table {registers expression} {
  set columns [columns [dict values $registers]]
  set variables {}
  dict for {variable name} $registers {
    dict set variables $variable [dict get $columns $name]
  }
  return [expr {[evaluate $variables $expression] & [dict get $columns mask]}]
}

proc evaluate {variables expression} {
  dict with variables {}
  expr $expression
}

proc check_function {what net registers expression} {
  if {[cone_table $net [dict values $registers]] != [expected_table $registers $expression]} {
    error "eco: $what ([$net getName]) is not $expression over [dict values $registers]"
  }
}

# forward search through logic that reads no other register
proc nets_computing {registers expression} {
  set names [dict values $registers]
  set table [expected_table $registers $expression]
  set found {}
  set seen {}
  set pending [lmap name $names { net_of $name QN }]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[cone_table $net $names] == $table} {
      lappend found $net
    }
    foreach load [loads_of $net] {
      set inst [$load getInst]
      if {[is_register $inst]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [cone_within [$iterm getNet] $names]} {
          lappend pending [$iterm getNet]
        }
      }
    }
  }
  return $found
}

# the skid output: the hold register while it is valid, else the port register
proc header_bit {registers_name bit} {
  upvar 1 $registers_name registers
  dict set registers hold$bit [find_register [format {u_hdr_ingress.u_port.hold_data[%d]$_DFFE_PP_} $bit]]
  dict set registers port$bit [find_register [format {u_hdr_ingress.u_port.port_data[%d]$_DFFE_PP_} $bit]]
  return "((\$hold_valid & \$hold$bit) | (~\$hold_valid & \$port$bit))"
}

proc check_free_running {name} {
  if {[cone_sources [net_of $name CLK]] ne "clk"} {
    error "eco: $name is not clocked every cycle from clk"
  }
}


# the nets among candidates whose table over registers equals table
proc nets_with_table {candidates registers table} {
  set found {}
  foreach net $candidates {
    if {[cone_within $net $registers] && [cone_table $net $registers] == $table} {
      lappend found $net
    }
  }
  return $found
}
