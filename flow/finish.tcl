set build $::env(BUILD_DIR)
set reports $build/reports
set top $::env(TOP)
set_thread_count $::env(THREADS)

read_db $build/eco.odb
set block [ord::get_db_block]

# fill
# plain fill cells only, since the decap cells break M1.b next to routed Metal1
filler_placement sg13g2_fill_*
global_connect
check_placement -verbose

# router's rule check
drt::check_drc -output_file $reports/final_drc.rpt -marker_name final
set markers [[$block findMarkerCategory final] getMarkerCount]

# database and DEF
# both are written ahead of any extraction, which would drop the router's patches
write_db $build/final.odb
write_def $build/final.def

set fill 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    incr fill
  }
}
set report [open $reports/finish.txt w]
puts $report [format "%-34s %d" "fill cells" $fill]
puts $report [format "%-34s %d" "router rule violations" $markers]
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
