set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $::env(THREADS)

# design
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(CELL_LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
read_verilog $build/synth.v
link_design $::env(TOP)
set block [ord::get_db_block]

# tie cells
# The ring's revision cells keep their instances and nets through the tie repair, since a metal-only revision
# reconnects exactly these. The hold ends with the scan replacement below, because global_connect passes over a
# dont_touch cell and would leave its supply pins open, and placement holds them again once the grid is connected
proc hold_revision_cells {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {u_ring*u_revision_[0-9]} [$inst getName]]} continue
    $inst setDoNotTouch 1
    set output [expr {[[$inst getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
    [[$inst findITerm $output] getNet] setDoNotTouch 1
    incr held
  }
  if {$held != 4} {
    error "the netlist has $held revision cells, not 4"
  }
}
hold_revision_cells
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# scan flip-flops
# scan_replace passes over dont_touch instances, which keeps the synchronizer stages plain
set stages [open $build/synchronizers.txt]
set synchronizers [split [string trim [read $stages]] "\n"]
close $stages
foreach name $synchronizers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "synchronizer stage $name is not in the netlist"
  }
  $inst setDoNotTouch 1
}
scan_replace
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# until the chains are stitched after placement, each scan flip-flop shifts its own state, with scan_en as its enable
set scan_en [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} continue
  $scan_data connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCE] connect $scan_en
}

# macros
set macro_master $::env(MACRO_MASTER)
set macro_pattern {^u_bank_([ab])\\?\.u_(r|c0|c1|s)\\?\.u_macro$}
set macros {}
set macro_insts {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  if {[$master getName] ne $macro_master || ![regexp $macro_pattern [$inst getName] -> bank role]} {
    error "unexpected block [$inst getName] of [$master getName]"
  }
  dict set macros $bank $role $inst
  lappend macro_insts $inst
  set macro_area [expr {$macro_area + $area}]
  set macro_width [ord::dbu_to_microns [$master getWidth]]
  set macro_height [ord::dbu_to_microns [$master getHeight]]
}
foreach bank {a b} {
  if {![dict exists $macros $bank] || [dict size [dict get $macros $bank]] != 4} {
    error "bank $bank lacks some of its macros R, C0, C1 and S"
  }
}

# outline
# the core and die were fixed at RTL freeze (see the specification), so later netlists change the utilization and not
# the outline. The die is 1.6:1 with margins of 16 sites east and west, one row south and the rest north, since the
# core's lower edge must lie on the row grid
set core_width 1946.88
set core_height 1217.16
set die_width 1962.24
set die_height 1226.40
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} break
}
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set site_width [ord::dbu_to_microns $site_dbu]
set row_height [ord::dbu_to_microns $row_dbu]
set rows [expr {round($core_height / $row_height)}]
set core_sites [expr {round($core_width / $site_width)}]
set margin_x [expr {($die_width - $core_width) / 2}]
set margin_y $row_height

# columns of R, C0, central band, C1, S
set macro_rows [expr {int(ceil($macro_height / $row_height))}]
set band_rows [expr {round(280.0 / $row_height)}]
set strip_rows [expr {$rows - 4 * $macro_rows - $band_rows}]
set south_rows [expr {$strip_rows / 2}]
set north_rows [expr {$strip_rows - $south_rows}]
if {$south_rows < 2} {
  error "the core of $core_width x $core_height um leaves $strip_rows rows for the north and south strips"
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks
# the lower layers get a 0.48 um pitch across and 0.42 um up, the cells' own grid, in place of the kit's one pitch
# per layer
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# macro placement
# the macro width is no whole number of sites, so bank B ends a fraction of a site short of the east edge
set macro_sites [expr {int(ceil($macro_width / $site_width))}]
set column_x [dict create a $margin_x b [expr {$margin_x + ($core_sites - $macro_sites) * $site_width}]]
set s_y [expr {$margin_y + $south_rows * $row_height}]
# Back-to-back macros stand at least 1.8 um apart, on a multiple of the horizontal track pitch. The kit's deck sees
# each macro as a black box whose n-well is a net of its own, and a narrower p-well strip between them breaks NW.b1.
# The pair still fits in two macros' worth of rows
set macro_gap 1.8
set track_pitch 0.42
set pair_offset [expr {ceil(($macro_height + $macro_gap) / $track_pitch) * $track_pitch}]
set c1_y [expr {$s_y + $pair_offset}]
set c0_y [expr {$s_y + (2 * $macro_rows + $band_rows) * $row_height}]
set r_y [expr {$c0_y + $pair_offset}]
set placement [dict create \
  r [list $r_y MX] \
  c0 [list $c0_y R0] \
  c1 [list $c1_y MX] \
  s [list $s_y R0]]
dict for {bank roles} $macros {
  dict for {role inst} $roles {
    lassign [dict get $placement $role] y orientation
    place_macro -macro_name [$inst getName] -location [list [dict get $column_x $bank] $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
}

# macro halos
set halo_x [expr {20 * $site_width}]
set halo_y [expr {2 * $row_height}]
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# channel mouths
# Every bus between a bank and the middle channel crosses the band where the channel meets it, on Metal3 and Metal5
# only. Run 009's global routing overflowed there, in the last 30 um of the band before the channel, so the placer
# keeps cells out of a 48 um strip on each side by a soft blockage, which repair and legalization may still use
set mouth [expr {100 * $site_width}]
set band_low [expr {$c1_y + $macro_height}]
set band_high $c0_y
set channel_west [expr {[dict get $column_x a] + $macro_width}]
set channel_east [dict get $column_x b]
foreach {x_low x_high} [list [expr {$channel_west - $mouth}] $channel_west $channel_east [expr {$channel_east + $mouth}]] {
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x_low] [ord::microns_to_dbu $band_low] \
    [ord::microns_to_dbu $x_high] [ord::microns_to_dbu $band_high]]
  $blockage setSoft
}

# pin registers
# the registers and gates on a macro's signal pins go into the rows along its pin edge, each as near its pin as the
# rows allow, and stay there through global placement. The read data arrives late in the cycle and the pins accept
# little load, so these wires must be short
set row_orientations {}
foreach row [$block getRows] {
  dict set row_orientations [lindex [$row getOrigin] 1] [$row getOrient]
}
set halo_y_dbu [ord::microns_to_dbu $halo_y]
set margin_y_dbu [ord::microns_to_dbu $margin_y]
set pin_members {}
foreach inst $macro_insts {
  set members {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set pin_x [lindex [$iterm getAvgXY] 1]
    foreach other [[$iterm getNet] getITerms] {
      set member [$other getInst]
      if {$member eq $inst || [dict exists $members $member]} continue
      if {[string match sg13g2_tie* [[$member getMaster] getName]]} continue
      dict set members $member $pin_x
    }
  }
  dict set pin_members $inst $members
}

# a cell on the pins of two macros, such as the multiplexer that takes the merged words of both banks to the weight
# unit, is left to the placer
set shared {}
dict for {inst members} $pin_members {
  foreach member [dict keys $members] {
    dict incr shared $member
  }
}

foreach inst $macro_insts {
  set members [dict filter [dict get $pin_members $inst] script {member pin_x} { expr {[dict get $shared $member] == 1} }]

  set box [$inst getBBox]
  set x_low [$box xMin]
  set x_high [$box xMax]
  set members_width 0
  dict for {member pin_x} $members {
    incr members_width [[$member getMaster] getWidth]
  }
  set row_count [expr {int(ceil($members_width / 0.75 / ($x_high - $x_low)))}]
  set cursors [lrepeat $row_count $x_low]
  if {[$inst getOrient] eq "MX"} {
    set first_row [expr {$margin_y_dbu + int(ceil(double([$box yMax] + $halo_y_dbu - $margin_y_dbu) / $row_dbu)) * $row_dbu}]
    set step $row_dbu
  } else {
    set first_row [expr {$margin_y_dbu + int(floor(double([$box yMin] - $halo_y_dbu - $margin_y_dbu) / $row_dbu) - 1) * $row_dbu}]
    set step [expr {-$row_dbu}]
  }

  foreach {member pin_x} [lsort -integer -stride 2 -index 1 $members] {
    set width [[$member getMaster] getWidth]
    set wanted [expr {$x_low + max(0, ($pin_x - $width / 2 - $x_low) / $site_dbu) * $site_dbu}]
    set wanted [expr {min($wanted, $x_low + ($x_high - $x_low - $width) / $site_dbu * $site_dbu)}]
    set best -1
    for {set row 0} {$row < $row_count} {incr row} {
      set x [expr {max([lindex $cursors $row], $wanted)}]
      if {$x + $width > $x_high} continue
      if {$best < 0 || $x - $wanted < $best_shift} {
        set best $row
        set best_shift [expr {$x - $wanted}]
      }
    }
    if {$best < 0} {
      error "the rows along [$inst getName] have no room left for [$member getName]"
    }
    set x [expr {$wanted + $best_shift}]
    set y [expr {$first_row + $best * $step}]
    $member setOrient [dict get $row_orientations $y]
    $member setLocation $x $y
    $member setPlacementStatus FIRM
    lset cursors $best [expr {$x + $width}]
  }
}

# macro checks
set core [$block getCoreArea]
set track_dbu [ord::microns_to_dbu $track_pitch]
foreach inst $macro_insts {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_dbu || ([$box yMin] - [$core yMin]) % $track_dbu} {
    error "[$inst getName] is off the site and track grid"
  }
  foreach other $macro_insts {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# ports
source [file join [file dirname [info script]] ports.tcl]
place_ports

# report
set report [open $reports/floorplan.txt w]
puts $report [format "%-34s %.2f x %.2f" "die (um)" $die_width $die_height]
puts $report [format "%-34s %.2f x %.2f" "core (um)" $core_width $core_height]
puts $report [format "%-34s %.0f" "standard cell area (um2)" $cell_area]
puts $report [format "%-34s %.0f" "macro area (um2)" $macro_area]
puts $report [format "%-34s %.1f" "utilization outside macros (%)" [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]
puts $report [format "%-34s %.2f" "aspect" [expr {$core_width / $core_height}]]
puts $report [format "%-34s %d / %.2f" "north strip (rows / um)" $north_rows [expr {$north_rows * $row_height}]]
puts $report [format "%-34s %d / %.2f" "central band (rows / um)" $band_rows [expr {$band_rows * $row_height}]]
puts $report [format "%-34s %d / %.2f" "south strip (rows / um)" $south_rows [expr {$south_rows * $row_height}]]
puts $report [format "%-34s %d" "plain flip-flops in synchronizers" [llength $synchronizers]]
dict for {bank roles} $macros {
  dict for {role inst} $roles {
    set box [$inst getBBox]
    puts $report [format "%-34s %.2f %.2f %s" [$inst getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
  }
}
close $report

write_db $build/floorplan.odb
