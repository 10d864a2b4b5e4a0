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
