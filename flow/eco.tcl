set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step $::env(ECO_STEP)

# timing of the start on its extracted wires
read_extraction $::env(ECO_SPEF)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_extraction $::env(ECO_SPEF)
set setup_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min -corner fast]
puts [format "eco: start, setup %.1f ps at SS, hold %.1f ps at FF" $setup_before $hold_before]

# the start's cells and places, which the stage must keep
set start {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} continue
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion
global_route -start_incremental

# patch helpers
# every net whose pins change is rerouted, and every cell that the patch adds is placed next to its connections
set eco_added {}
set eco_touched {}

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

proc eco_cell {master name connections} {
  set master_db [[ord::get_db] findMaster $master]
  if {$master_db eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master_db $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists"
  }
  dict for {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    $iterm connect $net
    lappend ::eco_touched [$net getName]
  }
  lappend ::eco_added $inst
  return $inst
}

proc eco_move {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::eco_touched [$net getName]
}

source [file join [file dirname [info script]] eco_$step.tcl]

# new cells at the centre of the cells that they connect to, the added ones placed first counting once placed
set unplaced $eco_added
for {set round 0} {[llength $unplaced] && $round < 4} {incr round} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 24} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "eco: [llength $unplaced] added cells connect to nothing placed"
}

# legalisation moves only the added cells while the start's cells stay locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_supply_pins eco

# reroute what changed
foreach name [lsort -unique $eco_touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# repair on the new global routes, only where the change left setup or hold short of the flow's margins, and each
# kind only where it is short: setup repair sizes cells and swaps pins alone, since buffers and copies count against
# the cells that the ECOs may add, and hold repair runs only when hold is short, since it also pads ends that meet it
estimate_parasitics -global_routing
set setup_routed [worst_slack -max -corner slow]
set hold_routed [worst_slack -min -corner fast]
puts [format "eco: global route, setup %.1f ps at SS, hold %.1f ps at FF" $setup_routed $hold_routed]
if {$setup_routed < min($setup_margin, $setup_before) || $hold_routed < min($hold_margin, $hold_before)} {
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  if {$setup_routed < min($setup_margin, $setup_before)} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal
    estimate_parasitics -global_routing
  }
  if {[worst_slack -min -corner fast] < min($hold_margin, $hold_before)} {
    repair_hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
  }
  set repaired {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [[$inst getMaster] getName]} {
      lappend repaired $inst
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $repaired $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach inst $repaired {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      lappend eco_touched [$net getName]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "eco: %d cells added or resized by repair, setup %.1f ps at SS, hold %.1f ps at FF" [llength $repaired] \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}
lassign [split $signal_layers -] bottom top
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# the figures that the frozen layout is held to
set added 0
set moved 0
set removed 0
set resized 0
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start $name]} {
    incr added
    continue
  }
  lassign [dict get $start $name] master x y orient
  lassign [$inst getLocation] nx ny
  if {$nx != $x || $ny != $y || [$inst getOrient] ne $orient} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
dict for {name item} $start {
  if {![dict exists $present $name]} {
    incr removed
  }
}

filler_placement $fill_cells
global_connect
check_supply_pins eco
check_placement -verbose -report_file_name $build/eco_legal.rpt
drt::check_drc -output_file $build/eco_drc_check.rpt
set violations [drc_markers $build/eco_drc_check.rpt]
write_def $build/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $build/6_final.v

# timing on extracted wires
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
puts [format "eco: %s: %d cells added, %d removed, %d resized, %d moved, %d nets rerouted, %d router violations" \
  $step $added $removed $resized $moved [llength [lsort -unique $eco_touched]] $violations]
puts [format "eco: setup %.1f ps at SS before, %.1f after; hold %.1f ps at FF before, %.1f after" \
  $setup_before [worst_slack -max -corner slow] $hold_before [worst_slack -min -corner fast]]
