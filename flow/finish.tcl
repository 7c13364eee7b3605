set build $::env(BUILD_DIR)
set reports $build/reports
set top $::env(TOP)
set_thread_count $::env(THREADS)

read_db $build/eco.odb
set block [ord::get_db_block]

# fill
# plain fill cells only in the sites that the decaps left, since decaps placed after routing break M1.b next to routed
# Metal1
filler_placement sg13g2_fill_*
global_connect
check_placement -verbose

# free site area
# what the cells leave of the rows is shared between decaps and plain fill, and the fill is split into runs too narrow
# for a sg13g2_decap_4 and wider runs, which are the diode reserves and the sites that the ECO's cells left
source [file join [file dirname [info script]] decaps.tcl]
source [file join [file dirname [info script]] regions.tcl]
set spacers {}
set narrow_fill 0
set narrow_limit [[[ord::get_db] findMaster sg13g2_decap_4] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set spans {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  set box [$inst getBBox]
  if {[string match sg13g2_fill_* $name] || $name in $decap_masters} {
    dict incr spacers $name
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $name]
  } else {
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] cell]
  }
}
dict for {y list} $spans {
  set run {}
  foreach span [concat [lsort -integer -index 0 $list] {{0 0 cell}}] {
    lassign $span low high kind
    if {$kind ne "cell"} {
      lappend run $span
      continue
    }
    set width [tcl::mathop::+ 0 {*}[lmap piece $run { expr {[lindex $piece 1] - [lindex $piece 0]} }]]
    if {[llength $run] && $width < $narrow_limit} {
      set narrow_fill [expr {$narrow_fill + double($width) * $row_height}]
    }
    set run {}
  }
}
set spacer_area {}
foreach name [dict keys $spacers] {
  set master [[ord::get_db] findMaster $name]
  dict set spacer_area $name [expr {double([$master getWidth]) * [$master getHeight] * [dict get $spacers $name]}]
}
set decap_area 0.0
set fill_area 0.0
dict for {name area} $spacer_area {
  if {$name in $decap_masters} {
    set decap_area [expr {$decap_area + $area}]
  } else {
    set fill_area [expr {$fill_area + $area}]
  }
}
set free_area [expr {$decap_area + $fill_area}]

# decap share by region
set region_spacers {}
set regions [logic_regions]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match sg13g2_fill_* $name] && $name ni $decap_masters} continue
  set kind [expr {$name in $decap_masters ? "decap" : "fill"}]
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {region bounds} $regions {
    lassign $bounds x_low y_low x_high y_high
    if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
      dict set region_spacers $region $kind [expr {([dict exists $region_spacers $region $kind] ? [dict get $region_spacers $region $kind] : 0) + $area}]
      break
    }
  }
}
set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]

# router's rule check
drt::check_drc -output_file $reports/final_drc.rpt -marker_name final
set markers [[$block findMarkerCategory final] getMarkerCount]

# database and DEF
# both are written ahead of any extraction, which would drop the router's patches
write_db $build/final.odb
write_def $build/final.def

set report [open $reports/finish.txt w]
foreach name [lsort [dict keys $spacers]] {
  puts $report [format "%-44s %d" "$name cells" [dict get $spacers $name]]
}
puts $report [format "%-44s %.0f" "row area (um2)" [expr {$row_area / $um2}]]
puts $report [format "%-44s %.0f" "free site area (um2)" [expr {$free_area / $um2}]]
puts $report [format "%-44s %.1f" "decaps, share of the free site area (%)" [expr {100.0 * $decap_area / $free_area}]]
puts $report [format "%-44s %.1f" "fill in runs narrower than a decap (%)" [expr {100.0 * $narrow_fill / $free_area}]]
puts $report [format "%-44s %.1f" "fill in wider runs (%)" [expr {100.0 * ($fill_area - $narrow_fill) / $free_area}]]
foreach {region bounds} $regions {
  set decap [expr {[dict exists $region_spacers $region decap] ? [dict get $region_spacers $region decap] : 0}]
  set fill [expr {[dict exists $region_spacers $region fill] ? [dict get $region_spacers $region fill] : 0}]
  if {$decap + $fill > 0} {
    puts $report [format "%-44s %.1f" "decaps, share of the $region's free sites (%)" [expr {100.0 * $decap / ($decap + $fill)}]]
  }
}
puts $report [format "%-44s %d" "router rule violations" $markers]
close $report

# technology file
# KLayout reads the LEF files that the technology file names, so they go into a copy of the kit's with full paths
set template [open $::env(PLATFORM_DIR)/sg13g2.lyt]
set technology [read $template]
close $template
set lefs ""
foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)] {
  append lefs "<lef-files>$lef</lef-files>"
}
set technology [string map [list <lef-files></lef-files> $lefs <map-file>sg13g2.map</map-file> <map-file>$::env(PLATFORM_DIR)/sg13g2.map</map-file>] $technology]
if {[string first $lefs $technology] < 0 || [string first $::env(PLATFORM_DIR)/sg13g2.map $technology] < 0} {
  error "the kit's technology file has no empty LEF list or relative layer map to fill in"
}
set technology_file $build/final.lyt
set output [open $technology_file w]
puts -nonewline $output $technology
close $output

# stream
# the SRAM's GDS holds empty bit-cell placeholders, which the merge may leave empty
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz \
  -rd tech_file=$technology_file \
  -rd layer_map=$::env(PLATFORM_DIR)/sg13g2.map \
  -rd in_def=$build/final.def \
  -rd design_name=$top \
  -rd in_files=[list $::env(CELL_GDS) $::env(SRAM_GDS)] \
  -rd seal_file= \
  -rd out_file=$build/final.gds \
  -r $::env(STREAM_SCRIPT) >@ stdout 2>@ stderr
