# decoupling cells
# Decaps go into the free sites before detailed routing, so that the router sees their Metal1 (placed after routing,
# they broke M1.b next to routed wires). They stand FIRM, which keeps the legalizer of each antenna repair from moving
# them, and every free run of sites keeps the width of one antenna diode (3 sites) at its west end for the diodes of
# later antenna repairs. The ECO's rounds take them out before each legalization and put back those whose sites stay
# free
set decap_masters {sg13g2_decap_8 sg13g2_decap_4}

proc decap_site_width {} {
  return [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
}

# occupied spans of each row, by the row's lower edge, with each listed cell widened by a number of sites
proc row_spans {{widened {}} {sites 0}} {
  set block [ord::get_db_block]
  set pad [expr {$sites * [decap_site_width]}]
  set spans {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set low [$box xMin]
    set high [$box xMax]
    if {[dict exists $widened [$inst getName]]} {
      set low [expr {$low - $pad}]
      set high [expr {$high + $pad}]
    }
    dict lappend spans [$box yMin] [list $low $high]
  }
  dict for {y list} $spans {
    dict set spans $y [lsort -integer -index 0 $list]
  }
  return $spans
}

proc insert_decaps {reserve_sites} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set site [decap_site_width]
  set widths {}
  foreach name $::decap_masters {
    dict set widths $name [[$db findMaster $name] getWidth]
  }
  set smallest [tcl::mathfunc::min {*}[dict values $widths]]
  set spans [row_spans]
  set inserted 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set orient [$row getOrient]
    set cursor [$box xMin]
    set occupied [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}]
    lappend occupied [list [$box xMax] [$box xMax]]
    foreach span $occupied {
      lassign $span low high
      if {$high <= [$box xMin]} continue
      set gap_end [expr {min($low, [$box xMax])}]
      set x [expr {$cursor + $reserve_sites * $site}]
      foreach name $::decap_masters {
        set width [dict get $widths $name]
        while {$x + $width <= $gap_end} {
          set inst [odb::dbInst_create $block [$db findMaster $name] decap_$inserted]
          $inst setOrient $orient
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          incr x $width
          incr inserted
        }
      }
      set cursor [expr {max($cursor, $high)}]
    }
  }
  return $inserted
}

# the ECO's side: the decaps are taken out ahead of a legalization, and put back after it where no cell, widened by a
# site on each side where it changed, covers any of their sites
proc remove_decaps {} {
  set saved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::decap_masters} continue
    lappend saved [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
  return $saved
}

proc restore_decaps {saved changed} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set widened {}
  foreach inst $changed {
    dict set widened [$inst getName] 1
  }
  # widened spans may overlap, so each row keeps the running maximum of their east ends
  set spans [row_spans $widened 1]
  set starts {}
  set reach {}
  dict for {y list} $spans {
    dict set starts $y [lmap span $list { lindex $span 0 }]
    set east 0
    dict set reach $y [lmap span $list { set east [expr {max($east, [lindex $span 1])}] }]
  }
  set restored 0
  foreach decap $saved {
    lassign $decap name master x y orient
    set width [[$db findMaster $master] getWidth]
    if {[dict exists $spans $y]} {
      set index [lsearch -bisect -integer [dict get $starts $y] [expr {$x + $width - 1}]]
      if {$index >= 0 && [lindex [dict get $reach $y] $index] > $x} continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr restored
  }
  return $restored
}
