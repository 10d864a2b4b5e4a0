# hold buffers of a layout by the path that they delay: scan links, input ports, SRAM pins and the rest
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_hold {inst} {
  return [regexp {^(hold|scan_in_delay_)} [$inst getName]]
}

# the net's driver, seen through hold buffers
proc origin {net} {
  while 1 {
    if {[llength [$net getBTerms]]} {
      return [expr {[string match scan_in* [[lindex [$net getBTerms] 0] getName]] ? "scan port" : "port"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    if {![is_hold $driver]} {
      set master [[$driver getMaster] getName]
      if {[string match port_buffer* [$driver getName]]} {
        return [origin [[$driver findITerm A] getNet]]
      }
      if {[string match SDFH* $master]} {
        return flop
      }
      if {[[$driver getMaster] isBlock]} {
        return sram
      }
      return logic
    }
    set net [[$driver findITerm A] getNet]
  }
}

# the pins that the net reaches, seen through hold buffers
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_hold $inst]} {
      lappend found {*}[sinks [[$inst findITerm Y] getNet]]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend found sram
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan" : "flop"}]
    } else {
      lappend found logic
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found port
  }
  return $found
}

set count {}
set cell_area {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set from [origin [[$inst findITerm A] getNet]]
  set to [lsort -unique [sinks [[$inst findITerm Y] getNet]]]
  if {"sram" in $to} {
    set class "SRAM pins"
  } elseif {$from eq "port"} {
    set class "north input ports"
  } elseif {$from eq "scan port"} {
    set class "scan inputs"
  } elseif {$to eq "scan"} {
    set class "scan links"
  } else {
    set class "other, from $from to [join $to +]"
  }
  dict incr count $class
  dict set cell_area $class [expr {[dict exists $cell_area $class] ? [dict get $cell_area $class] + $area : $area}]
}
set total 0
set total_area 0.0
foreach class [lsort [dict keys $count]] {
  puts [format "hold_buffers: %-40s %6d  %8.1f um2" $class [dict get $count $class] [dict get $cell_area $class]]
  incr total [dict get $count $class]
  set total_area [expr {$total_area + [dict get $cell_area $class]}]
}
puts [format "hold_buffers: %-40s %6d  %8.1f um2" total $total $total_area]
