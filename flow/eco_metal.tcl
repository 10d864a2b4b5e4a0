set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set phase $::env(ECO_PHASE)
set touched_file $build/eco_nets.txt

proc pin_of {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  return $iterm
}

proc net_of {name pin} {
  set net [[pin_of $name $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin is on no net"
  }
  return $net
}

proc eco_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  lappend ::eco_touched [$net getName]
  return $net
}

proc eco_move {iterm net} {
  set pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_touched [$old getName]
    lappend ::eco_lost [list [$old getName] {*}$pin]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::eco_touched [$net getName]
  lappend ::eco_gained [list [$net getName] {*}$pin]
}

# one line for each shape of a pin: net, role, instance, pin, layer, box
proc pin_lines {net role iterm} {
  set lines {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    lappend lines [format "%s %s %s %s %s %d %d %d %d" $net $role [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $lines
}

# rewire: spare cells take the change; the changed nets keep their wires, which are cut at the lost pins afterwards
if {$phase eq "rewire"} {
  read_extraction $::env(ECO_SPEF)
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  read_extraction $::env(ECO_SPEF)
  set eco_touched {}
  set eco_lost {}
  set eco_gained {}
  set eco_spares {}
  set eco_registers {}
  set cells_before [llength [$block getInsts]]
  source [file join [file dirname [info script]] eco_$::env(ECO_STEP).tcl]
  if {[llength [$block getInsts]] != $cells_before} {
    error "eco: the change added or removed cells"
  }
  set touched [lsort -unique $eco_touched]
  set file [open $touched_file w]
  puts $file [join $touched \n]
  close $file

  # the pins of every changed net, and those that it lost, with their shapes
  set gained {}
  foreach item $eco_gained {
    dict set gained $item 1
  }
  set lines {}
  foreach name $touched {
    set net [$block findNet $name]
    if {[llength [$net getBTerms]]} {
      error "eco: the changed net $name has a port"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set key [list $name [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      lappend lines {*}[pin_lines $name [expr {[dict exists $gained $key] ? "gained" : "keep"}] $iterm]
    }
  }
  foreach item [lsort -unique $eco_lost] {
    lassign $item name inst pin
    lappend lines {*}[pin_lines $name lost [pin_of $inst $pin]]
  }
  set file [open $build/eco_pins.txt w]
  puts $file [join $lines \n]
  close $file
  set file [open $build/eco_spares.txt w]
  puts $file [join [lsort -unique $eco_spares] \n]
  close $file

  # the spare flops that the change takes, each with the register of the RTL that it implements
  set file [open $build/eco_registers.txt w]
  foreach item $eco_registers {
    puts $file [join $item " "]
  }
  close $file
  puts "eco: [llength [lsort -unique $eco_spares]] spare cells used, [llength $touched] nets changed"
  write_def $build/eco_rewired.def
  exit
}

# route: a scratch layout in which every other net is special, its wires fixed shapes, so that the router routes the
# new nets and the branches alone and on the change's layers only
# a net that gains pins routes a branch from the gained pins to its kept pin nearest them, since the router cannot add
# a branch to a wire that it keeps; the cut wires are held as the fixed shapes of a stand-in net, so that every routed
# net, the branch included, keeps its spacing to them
if {$phase eq "route"} {
  set routes {}
  set file [open $::env(ECO_ROUTES)]
  foreach line [split [string trim [read $file]] \n] {
    dict set routes [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  if {![dict size $routes]} {
    error "eco_route: no net to route"
  }

  set branches 0
  dict for {name route} $routes {
    if {[lindex $route 0] ne "branch"} continue
    set net [$block findNet $name]
    set terminals {}
    foreach {inst pin} [lrange $route 1 end] {
      lappend terminals [pin_of $inst $pin]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && $iterm ni $terminals} {
        $iterm disconnect
      }
    }
    incr branches
  }

  set held 0
  set shapes 0
  set item [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    set routed [dict exists $routes [$net getName]]
    if {$wire ne "NULL"} {
      if {$routed} {
        set owner [odb::dbNet_create $block "eco_held_[$net getName]"]
        $owner setSpecial
      } else {
        set owner $net
      }
      set swire [odb::dbSWire_create $owner FIXED]
      # every shape of the wire, its patches included, which a walk along its paths leaves out
      set iterator [odb::dbWireShapeItr]
      $iterator begin $wire
      while {[$iterator next $item]} {
        if {[$item isVia]} {
          set via [$item getTechVia]
          if {$via eq "NULL"} {
            set via [$item getVia]
          }
          lassign [$item getViaXY] vx vy
          odb::dbSBox_create $swire $via $vx $vy NONE
        } else {
          odb::dbSBox_create $swire [$item getTechLayer] [$item xMin] [$item yMin] [$item xMax] [$item yMax] NONE
        }
        incr shapes
      }
      odb::dbWire_destroy $wire
      incr held
    }
    if {!$routed} {
      $net setSpecial
    }
  }
  puts "eco_route: $held nets held as $shapes fixed shapes, [dict size $routes] nets to route, $branches of them branches"

  lassign [split $eco_metal_layers -] bottom top
  set_routing_layers -signal $eco_metal_layers -clock $eco_metal_layers
  global_route -allow_congestion
  detailed_route -output_drc $build/eco_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
  write_def $build/eco_routed.def
  exit
}

# finish: the spliced layout with the changed nets' routes, checked and written with its netlist and parasitics
if {$phase eq "finish"} {
  set file [open $touched_file]
  set touched [split [string trim [read $file]] \n]
  close $file
  set open {}
  foreach name $touched {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend open $name
    }
  }
  if {[llength $open]} {
    error "eco: [llength $open] changed nets have no route, such as [lrange $open 0 4]"
  }
  check_placement -verbose -report_file_name $build/eco_legal.rpt
  drt::check_drc -output_file $build/eco_drc_check.rpt
  set violations [drc_markers $build/eco_drc_check.rpt]
  write_def $build/6_final.def
  write_verilog -remove_cells [concat $fill_cells $tap_master] $build/6_final.v

  # cells against the start, from its components
  set file [open $::env(ECO_START)]
  set text [read $file]
  close $file
  set start {}
  set text [string range $text [string first "\nCOMPONENTS " $text] [string first "\nEND COMPONENTS" $text]]
  foreach {match name master status x y orient} [regexp -all -inline -line \
      {^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $text] {
    dict set start $name [list $master $x $y $orient]
  }
  set added 0
  set moved 0
  set resized 0
  set present {}
  foreach inst [$block getInsts] {
    set key [$inst getName]
    if {![dict exists $start $key]} {
      incr added
      continue
    }
    dict set present $key 1
    lassign [dict get $start $key] master x y orient
    lassign [$inst getLocation] nx ny
    if {$nx != $x || $ny != $y} {
      incr moved
    }
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    }
  }
  set removed [expr {[dict size $start] - [dict size $present]}]

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/6_final.spef
  read_extraction $build/6_final.spef
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  read_extraction $build/6_final.spef
  report_clock_plan eco $build/6_final_clock.rpt
  report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} > $build/6_final_paths.rpt
  report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $build/6_final_hold.rpt
  puts [format "eco: %s: %d cells added, %d removed, %d resized, %d moved, %d nets changed, %d router violations" \
    $::env(ECO_STEP) $added $removed $resized $moved [llength $touched] $violations]
  puts [format "eco: setup %.1f ps at SS, hold %.1f ps at FF" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}
