source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spares.tcl]
set build $::env(FLOW_BUILD)
set_thread_count $threads

# libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $logic_vts {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef

# corners
# the SRAM has one typical view, which both corners take
# a session that writes one corner's timing view loads that corner alone: with both loaded,
# the fast corner's clock latency is taken partly from the slow one
set ::flow_corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} {
  set ::flow_corners $::env(FLOW_CORNERS)
}
define_corners {*}$::flow_corners
foreach corner $::flow_corners {
  set code [dict get {slow SS fast FF} $corner]
  foreach vt $logic_vts {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
  }
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${sequential_vt}_${code}_nldm_220123.lib
  read_liberty -corner $corner $platform/lib/NLDM/$macro_master.lib
}

# design
set input $::env(FLOW_INPUT)
if {[file extension $input] eq ".def"} {
  read_def $input
  set_routing_layers -signal $signal_layers -clock $clock_layers
  hold_spares
} else {
  read_verilog $input
  link_design $design
}

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

proc check_supply_pins {stage} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "$stage: [llength $open] supply pins are on no net, such as [lrange $open 0 4]"
  }
}

# constraints
# a warning while the constraints are read means a name that matches nothing or a command that did not apply
sta::redirect_string_begin
read_sdc $::env(FUNC_SDC)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp {WARNING|ERROR} $sdc_messages]} {
  error "the functional constraints did not apply cleanly"
}

source $platform/setRC.tcl
# the platform gives M8 and M9 no resistance, which a drop analysis needs
lassign $m8_m9_resistance m8 m9
set_layer_rc -layer M8 -resistance $m8
set_layer_rc -layer M9 -resistance $m9
set_dont_use $dont_use

# hold repair may use the delay cells, which no other repair should take for a buffer
proc repair_hold {args} {
  global hold_cells
  unset_dont_use $hold_cells
  repair_timing -hold {*}$args
  set_dont_use $hold_cells
}

# the registers behind a port, through port buffers and the inverter behind a QN-only flop at most
proc port_flops {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$direction eq "input" && [$iterm isInputSignal] || $direction eq "output" && [$iterm isOutputSignal]} {
      if {[string match SDFH* $master]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV)} $master]} {
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [$other getSigType] eq "SIGNAL"} {
            lappend found {*}[port_flops [$other getNet] $direction]
          }
        }
      }
    }
  }
  return $found
}

# pins of the signal ports, each edge west to east
proc write_pin_order {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set edge [expr {[$box yMax] >= [[$block getDieArea] yMax] ? "north" : ([$box yMin] <= 0 ? "south" : "side")}]
        lappend pins [list $edge [$box xMin] [$bterm getName] [[$box getTechLayer] getName]]
      }
    }
  }
  set file [open $path w]
  foreach pin [lsort -index 0 [lsort -integer -index 1 $pins]] {
    lassign $pin edge x name layer
    puts $file [format "%s %s %s %.3f" $edge $name $layer [expr {double($x) / $dbu}]]
  }
  close $file
}
