proc scan_swap {} {
  global scan_flop scan_enable
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet $scan_enable]
  set swapped 0

  # plain flops to their scan twins, under the same name and on the same nets
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_L$} [[$inst getMaster] getName] -> drive]} continue
    set twin [$db findMaster [format $scan_flop $drive]]
    if {$twin eq "NULL"} {
      error "no scan twin for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }

  # test enable of every clock gate on scan_en
  # gates that synthesis inferred come with the test enable tied low
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getName] eq [$enable getName]} continue
    $pin disconnect
    remove_unread_tie $net
    $pin connect $enable
    incr gates
  }
  puts "scan: $swapped flops swapped, $gates clock gates moved to $scan_enable"
}

proc remove_unread_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || ![string match TIE* [[[$iterm getInst] getMaster] getName]]} return
    lappend ties [$iterm getInst]
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

proc scan_stitch {} {
  global scan_chains synchroniser_first_stage
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set count [llength $flops]
  if {$count < $scan_chains} {
    error "scan: $count flops for $scan_chains chains"
  }

  # chains by strips of equal flop count, west to east; each runs north on its west half and back south on its east half
  set flops [lsort -integer -index 1 $flops]
  set chains {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {($chain * $count) / $scan_chains}]
    set last [expr {(($chain + 1) * $count) / $scan_chains - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order [lmap flop [concat $north $south] { lindex $flop 0 }]

    # the scan output must not hang on a synchroniser's first stage
    set end [expr {[llength $order] - 1}]
    set tail $end
    while {$tail >= 0 && [string match $synchroniser_first_stage [[lindex $order $tail] getName]]} {
      incr tail -1
    }
    if {$tail < 0} {
      error "scan: chain $chain holds synchroniser stages only"
    }
    if {$tail != $end} {
      set moved [lindex $order $tail]
      set order [lreplace $order $tail $tail]
      lappend order $moved
    }
    lappend chains $order
  }

  # wiring: scan_in to the first scan input, each QN to the next, the last QN to scan_out
  set index 0
  foreach order $chains {
    set source [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $order {
      set pin [$inst findITerm SI]
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      $pin connect $source
      set output [$inst findITerm QN]
      set source [$output getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $source
      }
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
        error "scan: [$port getName] is driven by logic, [$driver getName]"
      }
      set inputs {}
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} {
          lappend inputs [$pin getNet]
        }
      }
      odb::dbInst_destroy $driver
      foreach net $inputs {
        remove_unread_tie $net
      }
    }
    $port disconnect
    $port connect $source
    if {![llength [$old getITerms]]} {
      odb::dbNet_destroy $old
    }
    incr index
  }
  puts "scan: $count flops in $scan_chains chains of [expr {$count / $scan_chains}] to [expr {($count + $scan_chains - 1) / $scan_chains}]"
}

# the scan inputs that follow a net through buffers
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# the chains as stitched, each from the net that its scan input port drives
proc scan_chains_as_built {} {
  global scan_chains
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] == 0} break
      if {[llength $loads] > 1} {
        error "scan: chain $chain forks after [llength $flops] flops"
      }
      set inst [[lindex $loads 0] getInst]
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
    lappend chains $flops
  }
  return $chains
}

# the pin or port that takes a chain's end, where the scan output port's own buffers meet the last flop's net
proc scan_end {chain} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set end $bterm
  set net [$bterm getNet]
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "scan: scan_out\[$chain\] has no driver"
    }
    set inst [$driver getInst]
    set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]] || $loads + [llength [$net getBTerms]] != 1} {
      return $end
    }
    set end [$inst findITerm A]
    set net [$end getNet]
  }
}

# restitch after the tree: each chain keeps its flops, and runs through them one clock leaf at a time, so that
# only the links between leaves lack the clock path that the two flops share; the leaves follow the strip north on
# its west half and back south on its east half
proc scan_restitch_by_leaf {} {
  global synchroniser_first_stage
  set block [ord::get_db_block]
  set chains [scan_chains_as_built]
  set links 0
  set crossings 0
  set chain 0
  foreach flops $chains {
    # the source of the chain and the pin that takes its end
    set first_pin [lindex [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]] 0]
    set source [$first_pin getNet]
    set end [scan_end $chain]

    set leaves {}
    set xs {}
    foreach inst $flops {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
      lappend xs [lindex [$inst getLocation] 0]
    }
    set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    dict for {leaf members} $leaves {
      set x 0.0
      set y 0.0
      foreach inst $members {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
      }
      set x [expr {$x / [llength $members]}]
      set y [expr {$y / [llength $members]}]
      set members [lsort -integer -index 1 [lmap inst $members { list $inst [lindex [$inst getLocation] 1] }]]
      if {$x < $middle} {
        lappend west [list [lmap item $members { lindex $item 0 }] $y]
      } else {
        lappend east [list [lmap item [lreverse $members] { lindex $item 0 }] $y]
      }
    }
    set order {}
    foreach leaf [concat [lsort -real -index 1 $west] [lsort -real -decreasing -index 1 $east]] {
      lappend order {*}[lindex $leaf 0]
    }
    incr crossings [expr {[dict size $leaves] - 1}]

    # the scan output must not hang on a synchroniser's first stage
    set tail [expr {[llength $order] - 1}]
    while {$tail >= 0 && [string match $synchroniser_first_stage [[lindex $order $tail] getName]]} {
      incr tail -1
    }
    if {$tail != [llength $order] - 1} {
      set moved [lindex $order $tail]
      set order [lreplace $order $tail $tail]
      lappend order $moved
    }

    # rewire every scan input, then the end
    foreach inst $order {
      set pin [$inst findITerm SI]
      $pin disconnect
      $pin connect $source
      set source [[$inst findITerm QN] getNet]
      incr links
    }
    $end disconnect
    $end connect $source
    incr chain
  }

  # buffers and inverters that fed only scan inputs are left without loads
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]])} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  puts "scan: $links links restitched leaf by leaf, $crossings between leaves, $removed unloaded buffers and inverters removed"
}

# flops placed after the chains are stitched join them in equal shares, west to east as the chains' strips run,
# each after the nearest flop of its chain that does not end the chain
proc scan_insert {insts} {
  set block [ord::get_db_block]
  set chains [scan_chains_as_built]
  set ordered [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [$inst getLocation] 0] }]]
  set index 0
  foreach item $ordered {
    set inst [lindex $item 0]
    set chain [expr {($index * [llength $chains]) / [llength $ordered]}]
    set members [lindex $chains $chain]
    lassign [$inst getLocation] x y
    set best -1
    set best_distance 0
    for {set position 0} {$position < [llength $members] - 1} {incr position} {
      lassign [[lindex $members $position] getLocation] mx my
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
    }
    if {$best < 0} {
      error "scan: chain $chain is too short to take [$inst getName]"
    }
    set before [lindex $members $best]
    set after [[lindex $members [expr {$best + 1}]] findITerm SI]
    [$inst findITerm SI] connect [[$before findITerm QN] getNet]
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    $after disconnect
    $after connect [$output getNet]
    lset chains $chain [linsert $members [expr {$best + 1}] $inst]
    incr index
  }
  set lengths [lmap members $chains { llength $members }]
  puts "scan: [llength $insts] flops added to the chains, now [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] long"
}
