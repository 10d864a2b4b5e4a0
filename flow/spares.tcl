# spare cell field
# the groups stand on a lattice over the north area and in columns down each channel of the macro band, and each
# group takes the nearest free sites to its lattice point; the floorplan check calls spare_sites again to find
# where every group belongs

# the macro band's top edge and the channels between its macros, from the macros' halos
proc spare_band {} {
  global macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set halo [expr {round($macro_halo * $dbu)}]
  set spans {}
  set top [$core yMin]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spans [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    set top [expr {max($top, [$box yMax] + $halo)}]
  }
  set spans [lsort -integer -index 0 $spans]
  set channels {}
  set edge [$core xMin]
  foreach span [concat $spans [list [list [$core xMax] [$core xMax]]]] {
    lassign $span west east
    if {$west - $edge >= $::spare_channel_min * $dbu} {
      lappend channels [list $edge $west]
    }
    set edge [expr {max($edge, $east)}]
  }
  return [list $top $channels]
}

# lattice points, north area first, then each channel south to north
proc spare_targets {} {
  global spare_pitch
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign $spare_pitch pitch_x pitch_y
  lassign [spare_band] band_top channels
  set north_bottom [$core yMax]
  set region [$block findRegion port_band]
  if {$region eq "NULL"} {
    error "spares: no port band region"
  }
  foreach box [$region getBoundaries] {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }

  set targets {}
  set columns [expr {int(ceil(double([$core dx]) / ($pitch_x * $dbu)))}]
  set rows [expr {int(ceil(double($north_bottom - $band_top) / ($pitch_y * $dbu)))}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend targets [list [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}] \
        [expr {$band_top + ($row + 0.5) * ($north_bottom - $band_top) / $rows}]]
    }
  }
  set rows [expr {int(ceil(double($band_top - [$core yMin]) / ($pitch_y * $dbu)))}]
  foreach channel $channels {
    lassign $channel west east
    for {set row 0} {$row < $rows} {incr row} {
      lappend targets [list [expr {($west + $east) / 2.0}] \
        [expr {[$core yMin] + ($row + 0.5) * ($band_top - [$core yMin]) / $rows}]]
    }
  }
  return $targets
}

# free site spans of every row height, less the fixed cells that are not spares and the port band
proc spare_free_rows {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    dict for {y spans} $rows {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  set region [$block findRegion port_band]
  foreach box [$region getBoundaries] {
    dict for {y spans} $rows {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  return [list $rows $taken]
}

# whether [x0, x1) on the row at y lies inside one row segment and clear of every taken span
proc spare_span_free {rows taken y x0 x1} {
  if {![dict exists $rows $y]} {
    return 0
  }
  set inside 0
  foreach segment [dict get $rows $y] {
    lassign $segment west east
    if {$x0 >= $west && $x1 <= $east} {
      set inside 1
    }
  }
  if {!$inside || ![dict exists $taken $y]} {
    return $inside
  }
  foreach span [dict get $taken $y] {
    lassign $span west east
    if {$x0 < $east && $x1 > $west} {
      return 0
    }
  }
  return 1
}

# origin of every group: the row pair and the site nearest to its lattice point that are free, or none
proc spare_sites {} {
  global spare_rows spare_search
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [spare_free_rows] rows taken
  set ys [lsort -integer [dict keys $rows]]
  set row_height [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set site_width [lindex [lindex [dict get $rows [lindex $ys 0]] 0] 3]
  set origin_x [lindex [lindex [dict get $rows [lindex $ys 0]] 0] 0]
  set width 0
  foreach cells $spare_rows {
    set row_width 0
    foreach master $cells {
      incr row_width [[$db findMaster $master] getWidth]
    }
    set width [expr {max($width, $row_width)}]
  }

  # search offsets in sites and rows, nearest first
  set reach_sites [expr {int($spare_search * $dbu / $site_width)}]
  set reach_rows [expr {int($spare_search * $dbu / $row_height)}]
  set offsets {}
  for {set row -$reach_rows} {$row <= $reach_rows} {incr row} {
    for {set site -$reach_sites} {$site <= $reach_sites} {incr site} {
      set dx [expr {$site * $site_width}]
      set dy [expr {$row * $row_height}]
      lappend offsets [list $site $row [expr {$dx * $dx + $dy * $dy}]]
    }
  }
  set offsets [lsort -integer -index 2 $offsets]

  set sites {}
  foreach target [spare_targets] {
    lassign $target x y
    set base_x [expr {$origin_x + round(($x - $width / 2.0 - $origin_x) / $site_width) * $site_width}]
    set base_row [expr {round(($y - [lindex $ys 0]) / double($row_height) - 0.5)}]
    set found {}
    foreach offset $offsets {
      lassign $offset site row
      set x0 [expr {$base_x + $site * $site_width}]
      set y0 [expr {[lindex $ys 0] + ($base_row + $row) * $row_height}]
      set y1 [expr {$y0 + $row_height}]
      if {[spare_span_free $rows $taken $y0 $x0 [expr {$x0 + $width}]]
          && [spare_span_free $rows $taken $y1 $x0 [expr {$x0 + $width}]]} {
        set found [list $x0 $y0]
        break
      }
    }
    if {![llength $found]} {
      lappend sites {}
      continue
    }
    lassign $found x0 y0
    dict lappend taken $y0 [list $x0 [expr {$x0 + $width}]]
    dict lappend taken [expr {$y0 + $row_height}] [list $x0 [expr {$x0 + $width}]]
    lappend sites $found
  }
  return $sites
}

# the cells of a group, each with its place: group origin, row and x offset
proc spare_layout {origin_x origin_y} {
  global spare_rows
  set db [ord::get_db]
  set block [ord::get_db_block]
  set cells {}
  set index 0
  set y $origin_y
  foreach masters $spare_rows {
    set x $origin_x
    foreach master $masters {
      lappend cells [list $index $master $x $y]
      incr x [[$db findMaster $master] getWidth]
      incr index
    }
    incr y [[$db findMaster [lindex $masters 0]] getHeight]
  }
  return $cells
}

proc spare_row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  error "spares: no row at $y"
}

# groups placed fixed, every input on the group's tie cell, the flop on the clock port's net and the scan enable,
# its scan input left to the stitch
proc spare_insert {} {
  global scan_enable
  set db [ord::get_db]
  set block [ord::get_db_block]
  set clock [[$block findBTerm clk] getNet]
  set enable [$block findNet $scan_enable]
  set group 0
  set cells 0
  foreach site [spare_sites] {
    if {![llength $site]} {
      error "spares: group $group finds no free sites within $spare_search um of its lattice point"
    }
    lassign $site origin_x origin_y
    set prefix [format spare_%02d $group]
    set low [odb::dbNet_create $block ${prefix}_low]
    set insts {}
    foreach cell [spare_layout $origin_x $origin_y] {
      lassign $cell index master x y
      set master_db [$db findMaster $master]
      set inst [odb::dbInst_create $block $master_db ${prefix}_$index]
      $inst setOrient [spare_row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend insts $inst
      incr cells
    }
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match TIELO* [[$inst getMaster] getName]]} {
          $iterm connect $low
        } elseif {[$iterm isInputSignal]} {
          switch -- $pin {
            CLK { $iterm connect $clock }
            SE { $iterm connect $enable }
            SI {}
            default { $iterm connect $low }
          }
        }
      }
    }
    incr group
  }
  puts "spares: $group groups of [expr {$cells / max($group, 1)}] cells"
  return $group
}

# the spare gates and tie cells are kept out of repair; the flops are left free, since the tree builder, the scan
# stitch and hold repair on scan links must connect to them, and no repair has a reason to resize them
proc hold_spares {} {
  set block [ord::get_db_block]
  set held 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match SDFH* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    incr held
  }
  foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  return $held
}
