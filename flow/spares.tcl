# spare cells
# A fix found after the masks are made can go out in metal alone where spare gates lie near the logic it changes. Each
# logic region is cut into the fewest equal boxes whose half-width plus half-height stays within 142 um, and a cluster
# stands at the centre of each box, so every cell lies within 150 um (Manhattan) of a cluster's centre with 8 um left
# for the legalization. Every input is tied, and the gates, the tie cells and their nets are dont_touch. The flip-flop
# is left free, since the clock tree must connect it (a dont_touch sink stops the tree builder with ODB-0370), and it
# stays out of the scan chains
set spare_reach [ord::microns_to_dbu 142]

# cluster mix, with the tie net of each input
set spare_mix {
  nand2 sg13g2_nand2_1 {A low_a B low_a}
  nor2  sg13g2_nor2_1  {A low_a B low_a}
  inv_a sg13g2_inv_1   {A low_a}
  inv_b sg13g2_inv_1   {A low_a}
  buf   sg13g2_buf_2   {A low_a}
  mux2  sg13g2_mux2_1  {A0 low_b A1 low_b S low_b}
  xor2  sg13g2_xor2_1  {A low_b B low_b}
  flop  sg13g2_sdfrbpq_1 {D low_b SCD low_b SCE high RESET_B high}
}
set spare_ties {low_a {sg13g2_tielo L_LO} low_b {sg13g2_tielo L_LO} high {sg13g2_tiehi L_HI}}

proc spare_cell {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc spare_cluster {index x y} {
  set block [ord::get_db_block]
  set nets {}
  dict for {tie cell} $::spare_ties {
    lassign $cell master output
    set inst [spare_cell spare_${index}_tie_$tie $master $x $y]
    set net [odb::dbNet_create $block spare_${index}_$tie]
    [$inst findITerm $output] connect $net
    dict set nets $tie $net
  }
  foreach {role master inputs} $::spare_mix {
    set inst [spare_cell spare_${index}_$role $master $x $y]
    foreach {pin tie} $inputs {
      [$inst findITerm $pin] connect [dict get $nets $tie]
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      [$inst findITerm CLK] connect [[$block findBTerm clk] getNet]
    }
  }
}

set spare_clusters 0
foreach {name box} [logic_regions] {
  lassign $box x_low y_low x_high y_high
  set width [expr {$x_high - $x_low}]
  set height [expr {$y_high - $y_low}]
  set best {}
  for {set rows 1} {$rows <= 8} {incr rows} {
    set room [expr {$spare_reach - $height / (2.0 * $rows)}]
    if {$room <= 0} continue
    set columns [expr {int(ceil($width / (2.0 * $room)))}]
    if {$best eq "" || $rows * $columns < [lindex $best 0] * [lindex $best 1]} {
      set best [list $rows $columns]
    }
  }
  lassign $best rows columns
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x_low + int(($column + 0.5) * $width / $columns)}]
      set y [expr {$y_low + int(($row + 0.5) * $height / $rows)}]
      spare_cluster $spare_clusters $x $y
      incr spare_clusters
    }
  }
}

# revision partners
# each revision cell gets a tie cell of the other value beside it, unused, to which a metal-only revision moves its net
set revision_partners 0
foreach inst [$block getInsts] {
  if {![regexp {^u_ring\\?\.u_revision_([0-9])$} [$inst getName] -> bit]} continue
  set other [expr {[[$inst getMaster] getName] eq "sg13g2_tiehi" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
  lassign [$inst getLocation] x y
  spare_cell revision_spare_$bit $other [expr {$x + [[$inst getMaster] getWidth]}] $y
  incr revision_partners
}
if {$revision_partners != 4} {
  error "$revision_partners revision cells found, not 4"
}

# dont_touch
# global_connect passes over a dont_touch cell, so the supplies are connected first
global_connect
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_*_flop $name]} continue
  if {[string match spare_* $name] || [string match revision_spare_* $name] || [regexp {^u_ring\\?\.u_revision_[0-9]$} $name]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# revision pairs
# After legalization each revision cell and its partner are moved together into the nearest free run of their joint
# width in the ten rows on either side, with the partner abutting the cell, so that a revision moves its net over
# one cell boundary. Both then stand FIRM, as do the spare cells, which keeps later legalizations from moving them
proc pair_revision_cells {} {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set pairs {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_ring\\?\.u_revision_([0-9])$} [$inst getName] -> bit]} {
      dict set pairs $inst [$block findInst revision_spare_$bit]
    }
  }
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $pairs $inst] || $inst in [dict values $pairs]} continue
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  dict for {cell partner} $pairs {
    set width [expr {[[$cell getMaster] getWidth] + [[$partner getMaster] getWidth]}]
    lassign [$cell getLocation] cell_x cell_y
    set best {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      set y [$box yMin]
      if {abs($y - $cell_y) > 10 * $row_height} continue
      set occupied [lsort -integer -index 0 [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}]]
      lappend occupied [list [$box xMax] [$box xMax]]
      set cursor [$box xMin]
      foreach span $occupied {
        lassign $span low high
        set gap_end [expr {min($low, [$box xMax])}]
        if {$gap_end - $cursor >= $width} {
          set x [expr {min(max($cell_x, $cursor), $gap_end - $width)}]
          set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
          if {$x < $cursor} {
            incr x $site
          }
          set distance [expr {abs($x - $cell_x) + abs($y - $cell_y)}]
          if {$x + $width <= $gap_end && ($best eq "" || $distance < [lindex $best 0])} {
            set best [list $distance $x $y [$row getOrient]]
          }
        }
        set cursor [expr {max($cursor, $high)}]
      }
    }
    if {$best eq ""} {
      error "no free run of [ord::dbu_to_microns $width] um near [$cell getName]"
    }
    lassign $best - x y orient
    foreach inst [list $cell $partner] {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
    }
    dict lappend spans $y [list [lindex $best 1] $x]
  }
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}
