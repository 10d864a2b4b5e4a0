source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# areas, with the flops already counted as scan flops
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_L$} [$master getName] -> drive]} {
    set twin [$db findMaster [format $scan_flop $drive]]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set macro_master_db [$db findMaster $macro_master]
set macro_width [expr {double([$macro_master_db getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_db getHeight]) / $dbu}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
if {[llength $macros] != 2 * [llength $macro_pairs]} {
  error "floorplan: [llength $macros] macros for [llength $macro_pairs] pairs"
}

# outline
# the SRAM band sets the least width: six pairs with their channels, the gaps between pairs and the clock gap
foreach library [$db getLibs] {
  set site_db [$library findSite $site]
  if {$site_db ne "NULL"} break
}
set row_height [expr {double([$site_db getHeight]) / $dbu}]
set site_width [expr {double([$site_db getWidth]) / $dbu}]
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6
    || abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
  error "floorplan: the core of $core_width x $core_height um is not whole rows and sites"
}
set band_width [expr {[llength $macro_pairs] * (2 * $macro_width + $channel) + ([llength $macro_pairs] - 2) * $pair_gap}]
if {$core_width < $band_width + $clock_gap_min} {
  error "floorplan: the core is narrower than the SRAM band and the clock gap"
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

# macros
# each pair shares one channel: the west macro is mirrored so that its pins face east, the east one stays upright
proc find_macro {pattern} {
  global macros
  set found [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] $pattern]
  if {[llength $found] != 1} {
    error "floorplan: '$pattern' matches [llength $found] macros"
  }
  return [lindex $found 0]
}
set clock_gap [expr {$core_width - $band_width}]
set x $core_margin
set y $core_margin
foreach pair $macro_pairs {
  lassign $pair name west east
  place_macro -macro_name [find_macro $west] -location [list $x $y] -orientation MY
  place_macro -macro_name [find_macro $east] -location [list [expr {$x + $macro_width + $channel}] $y] -orientation R0
  set x [expr {$x + 2 * $macro_width + $channel + $pair_gap}]
  if {$name eq $clock_gap_after} {
    set clock_gap_west [expr {$x - $pair_gap}]
    set x [expr {$clock_gap_west + $clock_gap}]
  }
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}
puts [format "floorplan: clock gap %.2f um from x = %.2f" $clock_gap $clock_gap_west]

# rows and taps
# the halo cuts the rows around each macro, so no cell comes closer than it
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# north pins in the transport engine's order, LSB first, alternating between the two pin layers
set north {}
foreach interface $north_interfaces {
  set prefix [lindex $interface 0]
  foreach signal [lrange $interface 1 end] {
    lassign $signal name width
    if {$width eq ""} {
      lappend north $prefix$name
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend north "$prefix$name\[$bit\]"
      }
    }
  }
}

# south pins in the clock gap, each chain's ends side by side and the clock in the middle
set south {}
set half [expr {$scan_chains / 2}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain == $half} {
    lappend south {*}$south_ports
  }
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set ports [lmap bterm [$block getBTerms] { $bterm getName }]
set missing [lmap port $ports { expr {$port in $north || $port in $south ? [continue] : $port} }]
if {[llength $missing] || [llength $ports] != [llength $north] + [llength $south]} {
  error "floorplan: ports without a place in the pin order: $missing"
}

proc on_track {layer x} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternX 0] origin lines step
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set at [expr {round($x * $dbu)}]
  return [expr {double($origin + round(double($at - $origin) / $step) * $step) / $dbu}]
}

set left $north_inset
set step [expr {($die_width - 2 * $north_inset) / ([llength $north] - 1)}]
set index 0
foreach port $north {
  set layer [lindex $pin_layers [expr {$index % 2}]]
  place_pin -pin_name $port -layer $layer -location [list [on_track $layer [expr {$left + $index * $step}]] $die_height] \
    -force_to_die_boundary
  incr index
}
set left [expr {$clock_gap_west + ($clock_gap - ([llength $south] - 1) * $south_pitch) / 2}]
set index 0
foreach port $south {
  set layer [lindex $pin_layers [expr {$index % 2}]]
  place_pin -pin_name $port -layer $layer -location [list [on_track $layer [expr {$left + $index * $south_pitch}]] 0] \
    -force_to_die_boundary
  incr index
}

# scan flops in place of the plain ones
scan_swap

# macro legality
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

# as-built pin order, each edge west to east
write_pin_order $build/pin_order.txt

# utilisation as written
set placeable 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placeable [expr {$placeable + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: utilisation %.1f%% with %.0f um2 of cells and macros" [expr {100 * $placeable / ($core_width * $core_height)}] $placeable]

write_def $build/1_floorplan.def
