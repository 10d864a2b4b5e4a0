source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow spares.tcl]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $logic_vts {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef
read_def $::env(PLACED_DEF)
if {[info exists ::env(CHECK_EDITS)]} {
  source $::env(CHECK_EDITS)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses 0
proc verdict {ok text} {
  puts "[expr {$ok ? {pass} : {MISS}}]  $text"
  if {!$ok} {
    incr ::misses
  }
}
proc um {value} {
  expr {double($value) / $::dbu}
}

# targets
set target_utilisation 46.0
set utilisation_tolerance 2.0
set target_aspect 1.8
set frozen_die {325.566 181.71}
set die_area_goal 59160
set aspect_tolerance 0.1
set channel_range {10.0 14.0}
set target_chains 16
set pair_order {prq umq ring0 ring1 ring2 ring3}
set frozen_interfaces {
  {hdr_data 256} hdr_valid hdr_ready
  {cmd_data 128} cmd_valid cmd_ready
  {pld_data 512} pld_last pld_valid pld_ready
  {crd_count 9} crd_valid
  {cpl_data 256} cpl_valid cpl_ready
  {dlv_data 512} dlv_last dlv_valid dlv_ready
}
set south_names {clk rst_n scan_en}

# flow settings
verdict [expr {$die_size eq $frozen_die}] "settings: die $die_size um, the frozen outline $frozen_die"
verdict [expr {$scan_chains == $target_chains}] "settings: $scan_chains scan chains"
verdict [expr {$macro_halo > 0}] "settings: macro keep-out $macro_halo um"
set top_signal [lindex [split $signal_layers -] end]
set top_clock [lindex [split $clock_layers -] end]
verdict [expr {$top_signal eq "M7" && $top_clock eq "M7"}] "settings: signals and clock up to $top_signal and $top_clock"
verdict [expr {$supply_layers eq {M8 M9}}] "settings: supply-only layers $supply_layers"

# outline
set width [um [$die dx]]
set height [um [$die dy]]
verdict [expr {abs($width / $height - $target_aspect) <= $aspect_tolerance}] \
  [format "outline %.2f x %.2f um, aspect %.2f, north the long edge" $width $height [expr {$width / $height}]]
lassign $frozen_die frozen_width frozen_height
verdict [expr {abs($width - $frozen_width) < 0.001 && abs($height - $frozen_height) < 0.001
  && abs([um [$core dx]] - $frozen_width + 2 * $core_margin) < 0.001 && abs([um [$core dy]] - $frozen_height + 2 * $core_margin) < 0.001}] \
  [format "outline frozen: die %.3f x %.3f um, core %.3f x %.3f um" $width $height [um [$core dx]] [um [$core dy]]]
verdict [expr {$width * $height <= $die_area_goal}] [format "die area %.0f um2, at most %.0f" [expr {$width * $height}] $die_area_goal]

# utilisation at the floorplan, from the components of its DEF
set masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    dict set masters [$master getName] [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set file [open $::env(FLOORPLAN_DEF)]
set text [read $file]
close $file
set placeable 0.0
foreach {match master} [regexp -all -inline -line {^\s*- \S+ (\S+)} [string range $text [string first COMPONENTS $text] [string first "END COMPONENTS" $text]]] {
  set placeable [expr {$placeable + [dict get $masters $master]}]
}
set floorplan_utilisation [expr {100 * $placeable / ([um [$core dx]] * [um [$core dy]])}]
verdict [expr {abs($floorplan_utilisation - $target_utilisation) <= $utilisation_tolerance}] \
  [format "utilisation at the floorplan %.1f%% (cells, taps and macros over the core; %.0f%% within %.0f points)" \
  $floorplan_utilisation $target_utilisation $utilisation_tolerance]

# macros by their place in the data flow
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {u_(prq|umq)\.g_way\[([01])\]} $name -> table way]} {
      dict set macros $table $way $inst
    } elseif {[regexp {u_ring_bank([01])\.g_sram\[([0-3])\]} $name -> bank slice]} {
      dict set macros ring$slice $bank $inst
    } else {
      verdict 0 "macro $name belongs to no pair"
    }
  } elseif {[[$inst getMaster] getType] eq "CORE"} {
    lappend cells $inst
  }
}
set centres {}
foreach pair $pair_order {
  if {![dict exists $macros $pair 0] || ![dict exists $macros $pair 1]} {
    verdict 0 "pair $pair is incomplete"
    continue
  }
  set west [dict get $macros $pair 0]
  set east [dict get $macros $pair 1]
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]
  set west_pins [[[$west findITerm clk] getBBox] xMax]
  set east_pins [[[$east findITerm clk] getBBox] xMin]
  set ok [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"
    && $west_pins == [$west_box xMax] && $east_pins == [$east_box xMin]
    && $channel >= [lindex $channel_range 0] && $channel <= [lindex $channel_range 1]
    && [$west_box yMin] == [$east_box yMin] && [$west_box yMin] - [$core yMin] < 0.1 * $dbu}]
  verdict $ok [format "pair %s: %s %s and %s %s on the south edge, pins facing a channel of %.2f um" \
    $pair [$west getOrient] [string map {\\ {}} [$west getName]] [$east getOrient] [string map {\\ {}} [$east getName]] $channel]
  lappend centres [list $pair [expr {([$west_box xMin] + [$east_box xMax]) / 2}]]
}
verdict [expr {[lmap centre [lsort -integer -index 1 $centres] { lindex $centre 0 }] eq $pair_order}] \
  "pairs west to east: $pair_order"

# keep-out: no cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders {}
foreach pair [dict keys $macros] {
  foreach inst [dict values [dict get $macros $pair]] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
      set them [$cell getBBox]
      if {[$them xMin] < $x1 && [$them xMax] > $x0 && [$them yMin] < $y1 && [$them yMax] > $y0} {
        lappend intruders [$cell getName]
      }
    }
  }
}
verdict [expr {![llength $intruders]}] "keep-out of $macro_halo um around every macro: [llength $intruders] cells inside [lrange $intruders 0 2]"

# pins: sides, layers and the frozen north order
set frozen {}
foreach item $frozen_interfaces {
  lassign $item name width
  if {$width eq ""} {
    lappend frozen $name
  } else {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend frozen "$name\[$bit\]"
    }
  }
}
set north {}
set south {}
set sides {}
set layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $pin_layers} {
        lappend layers [$bterm getName]
      }
      if {[$box yMax] == [$die yMax]} {
        lappend north [list [$box xMin] [$bterm getName]]
      } elseif {[$box yMin] == [$die yMin]} {
        lappend south [list [$box xMin] [$bterm getName]]
      } else {
        lappend sides [$bterm getName]
      }
    }
  }
}
set north_order [lmap pin [lsort -integer -index 0 $north] { lindex $pin 1 }]
set mismatch [lsearch -exact -not -all [lmap a $north_order b $frozen { expr {$a eq $b} }] 1]
verdict [expr {![llength $mismatch]}] \
  "north edge: [llength $north_order] pins in the frozen order, west to east, LSB first[expr {[llength $mismatch] ? ", first difference at [lindex $mismatch 0]: [lindex $north_order [lindex $mismatch 0]] for [lindex $frozen [lindex $mismatch 0]]" : ""}]"
set south_expected $south_names
for {set chain 0} {$chain < $target_chains} {incr chain} {
  lappend south_expected "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south_names_seen [lsort [lmap pin $south { lindex $pin 1 }]]
verdict [expr {$south_names_seen eq [lsort $south_expected]}] "south edge: clock, reset, scan enable and $target_chains scan ports, [llength $south] pins"
verdict [expr {![llength $sides]}] "east and west edges: [llength $sides] pins [lrange $sides 0 2]"
verdict [expr {![llength $layers]}] "pin layers $pin_layers: [llength $layers] pins elsewhere"
if {[dict exists $macros umq 1] && [dict exists $macros ring0 0]} {
  set gap_west [[[dict get $macros umq 1] getBBox] xMax]
  set gap_east [[[dict get $macros ring0 0] getBBox] xMin]
  set outside [lmap pin $south { expr {[lindex $pin 0] > $gap_west && [lindex $pin 0] < $gap_east ? [continue] : [lindex $pin 1]} }]
  verdict [expr {![llength $outside]}] [format "south pins in the gap between the UMQ pair and ring slice 0 (%.1f to %.1f um)" [um $gap_west] [um $gap_east]]
}
set file [open $::env(PIN_ORDER)]
set written [lmap line [split [string trim [read $file]] \n] { expr {[lindex $line 0] eq "north" ? [lindex $line 1] : [continue]} }]
close $file
verdict [expr {$written eq $north_order}] "as-built pin order file agrees with the layout"
set file [open $::env(PIN_ORDER_COMMITTED)]
set committed [lmap line [split [string trim [read $file]] \n] { expr {[string match #* $line] ? [continue] : $line} }]
close $file
set file [open $::env(PIN_ORDER)]
set built [split [string trim [read $file]] \n]
close $file
verdict [expr {$committed eq $built}] "committed pin order equals the as-built one ([llength $committed] pins)"

# scan chains, traced from each scan_in through buffers and inverters to a scan_out
proc readers {net pin} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $name eq $pin} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master] && [$iterm isInputSignal]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[readers [$out getNet] $pin]
        }
      }
    }
  }
  return $found
}
proc reaches_port {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[reaches_port [$out getNet]]
        }
      }
    }
  }
  return [lsort -unique $found]
}
set flops [lmap inst $cells { expr {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] ? $inst : [continue]} }]
set plain [lmap inst $flops { expr {[string match SDFH* [[$inst getMaster] getName]] ? [continue] : [$inst getName]} }]
verdict [expr {![llength $plain]}] "every flop is a scan flop: [llength $plain] are not [lrange $plain 0 2]"
set on_chain {}
set lengths {}
set broken {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    lappend broken "scan_in\[$chain\] missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  while 1 {
    set next [readers $net SI]
    if {[llength $next] != 1} {
      if {[llength $next] > 1} {
        lappend broken "chain $chain forks after $length flops"
      }
      break
    }
    set last [lindex $next 0]
    if {[dict exists $on_chain [$last getName]]} {
      lappend broken "chain $chain loops at [$last getName]"
      break
    }
    dict set on_chain [$last getName] $chain
    incr length
    set net [[$last findITerm QN] getNet]
  }
  set ports [lsearch -all -inline [reaches_port $net] scan_out*]
  if {$ports ne [list "scan_out\[$chain\]"]} {
    lappend broken "chain $chain ends at $ports, not scan_out\[$chain\]"
  }
  if {$last ne "" && [string match $synchroniser_first_stage [string map {\\ {}} [$last getName]]]} {
    lappend broken "chain $chain ends on the synchroniser's first stage"
  }
  lappend lengths $length
}
verdict [expr {![llength $broken]}] "$target_chains chains from scan_in to scan_out: [lrange $broken 0 2]"
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
verdict [expr {[llength $lengths] == $target_chains && $longest - $shortest <= 1}] "chain lengths $shortest to $longest, equal within one"
verdict [expr {[dict size $on_chain] == [llength $flops]}] "[dict size $on_chain] of [llength $flops] flops on a chain"

# scan enable at every scan flop and clock gate, through its buffer tree
proc tree_nets {net inverted} {
  set nets [list [list $net $inverted]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV)} $master] || ![$iterm isInputSignal]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend nets {*}[tree_nets [$out getNet] [expr {$inverted ^ [regexp {^(CK)?INV} $master]}]]
      }
    }
  }
  return $nets
}
set tree {}
foreach item [tree_nets [[$block findBTerm $scan_enable] getNet] 0] {
  lassign $item net inverted
  if {!$inverted} {
    dict set tree [$net getName] 1
  }
}
set gates [lmap inst $cells { expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set loose {}
foreach inst [concat $flops $gates] {
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || ![dict exists $tree [$net getName]]} {
    lappend loose [$inst getName]
  }
}
verdict [expr {![llength $loose]}] "$scan_enable reaches the scan enable of [llength $flops] flops and [llength $gates] clock gates: [llength $loose] missed [lrange $loose 0 2]"

# spare groups: each cell present with its master, fixed at the place that spare_sites gives its group, and every
# input on the group's tie cell, except where a metal-only change has taken the cell into use
set used_spares {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set file [open $::env(SPARES_USED)]
  set used_spares [split [string trim [read $file]] \n]
  close $file
}
set sites [spare_sites]
set clock_port [[$block findBTerm clk] getNet]
set missing {}
set misplaced {}
set untied {}
set free_clock {}
set group_centres {}
set group 0
foreach site $sites {
  set prefix [format spare_%02d $group]
  if {![llength $site]} {
    lappend missing "$prefix has no free sites"
    incr group
    continue
  }
  lassign $site origin_x origin_y
  set low [$block findNet ${prefix}_low]
  set tie_driven 0
  if {$low ne "NULL"} {
    foreach iterm [$low getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        incr tie_driven
      }
    }
  }
  set xs {}
  set ys {}
  foreach cell [spare_layout $origin_x $origin_y] {
    lassign $cell index master x y
    set inst [$block findInst ${prefix}_$index]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      lappend missing ${prefix}_$index
      continue
    }
    lassign [$inst getLocation] at_x at_y
    if {$at_x != $x || $at_y != $y || ![$inst isFixed]} {
      lappend misplaced [$inst getName]
    }
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    if {[lsearch -exact $used_spares [$inst getName]] >= 0} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin in {CLK SE SI}} continue
      if {$low eq "NULL" || $tie_driven != 1 || [$iterm getNet] ne $low} {
        lappend untied [$inst getName]/$pin
      }
    }
  }
  if {[llength $xs]} {
    lappend group_centres [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
  }
  incr group
}
verdict [expr {![llength $missing] && [llength $sites] > 0}] \
  "spare groups: [llength $sites] groups of [llength [spare_layout 0 0]] cells, [llength $missing] cells missing or of another master [lrange $missing 0 2]"
verdict [expr {![llength $misplaced]}] "spare cell places: [llength $misplaced] cells off their group's sites or not fixed [lrange $misplaced 0 2]"
verdict [expr {![llength $untied]}] "spare inputs on their group's tie cell: [llength $untied] are not [lrange $untied 0 2]"

# spare flops on the free-running tree: their clock traced back through buffers and inverters alone to the clock port
proc clock_source {net} {
  if {[llength [$net getBTerms]]} {
    return port
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    return [clock_source [[$inst findITerm A] getNet]]
  }
  return undriven
}
set spare_flops [lmap inst $flops { expr {[string match spare_* [$inst getName]] ? $inst : [continue]} }]
set gated {}
foreach inst $spare_flops {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [clock_source $net] ne "port"} {
    lappend gated [$inst getName]
  }
}
verdict [expr {[llength $spare_flops] == [llength $sites] && ![llength $gated]}] \
  "spare flops on the free-running clock tree: [llength $spare_flops] flops, [llength $gated] not [lrange $gated 0 2]"

# reach: the distance from every other cell's centre to the nearest group's centre
set farthest 0.0
set farthest_cell ""
foreach inst $cells {
  if {[string match spare_* [$inst getName]] || [string match TAP* [[$inst getMaster] getName]]
      || [string match FILLER* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest 1e12
  foreach centre $group_centres {
    lassign $centre gx gy
    set distance [expr {hypot($x - $gx, $y - $gy)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
}
verdict [expr {[llength $group_centres] && $farthest <= $spare_reach * $dbu}] \
  [format "spare reach: every cell within %.1f um of a group's centre (at most %.1f), farthest %s" \
  [um $farthest] $spare_reach $farthest_cell]

# supply straps on M8 and M9 as block pins, no signal pin above M7
foreach net {VDD VSS} {
  set layers_seen {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set layers_seen [[$box getTechLayer] getName] 1
      }
    }
  }
  verdict [expr {[lsort [dict keys $layers_seen]] eq $supply_layers}] "$net pins on [lsort [dict keys $layers_seen]]"
}

puts "check_floorplan: $misses misses"
exit [expr {$misses ? 1 : 0}]
