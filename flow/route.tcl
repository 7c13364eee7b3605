set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $::env(THREADS)

# design at both corners
define_corners slow fast
read_liberty -corner slow $::env(CELL_LIB_SLOW)
read_liberty -corner slow $::env(SRAM_LIB_SLOW)
read_liberty -corner fast $::env(CELL_LIB_FAST)
read_liberty -corner fast $::env(SRAM_LIB_FAST)
read_db $build/cts.odb
set block [ord::get_db_block]
source [file join [file dirname [info script]] layer_rc.tcl]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate*}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# routing layers
# Metal1 carries the rails and cell pins, and TopMetal2 is left to the chip's power grid
set_routing_layers -signal Metal2-TopMetal1

# a crowded Metal2 slows the detailed router most, so global routing leaves it the largest reserve. Metal3 and Metal5
# keep less, since the buses from the macros' pin rows converge on the channel between the banks and Metal5 is the only
# horizontal layer over the macros. With 0.5 on Metal3 and 0.15 above, the mouths of the channel overflowed, and with
# 0.05 on Metal5 19 of run 009's 25 overflows were on Metal5 there
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5-TopMetal1 0.0

# global routing
# run 014's placement left 3 overflows after 50 rip-up rounds, at the mouths of the channel beside the R macros, and
# none after 63. Run 019's, placed at a density of 0.70, kept overflows there however long the router worked, and
# none were left after 100 rounds once placement spread the cells to 0.65
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $reports/route_congestion.rpt

# repair on global-route parasitics
# Placement estimates missed the long nets that cross the macro columns on Metal5 (the DMA's write data to six
# macros, the bank multiplexers' select into the pin registers): routed, they reached 8 ns of slew and 600 fF. Hold
# repair sees scan_en and scan_mode free, as at the clock tree, so that the shift paths are repaired too
estimate_parasitics -global_routing
repair_design -verbose
repair_timing -setup -setup_margin 0.1 -verbose
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
unset_dont_use [get_lib_cells sg13g2_dlygate*]
repair_timing -hold -hold_margin 0.1 -verbose
set_dont_use [get_lib_cells sg13g2_dlygate*]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin 0.1 -verbose

global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt

report_worst_slack -max -digits 3 > $reports/route_repair_timing.txt
report_worst_slack -min -digits 3 >> $reports/route_repair_timing.txt
report_tns -digits 3 >> $reports/route_repair_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_repair_electrical.txt

# antenna repair
# the margin leaves room for the detailed router's detours, though about 40 nets break the rule again after detailed
# routing at a margin of 30% and 50% alike. The diodes can leave a gcell or two one track over in the north strip
# (run 012 stopped there with GRT-0232 after a global route without overflow), which the detailed router resolves
repair_antennas -iterations 5 -ratio_margin 50 -allow_congestion
check_placement -verbose

# decoupling cells (flow/decaps.tcl)
source [file join [file dirname [info script]] decaps.tcl]
set decaps [insert_decaps 3]
check_placement -verbose
global_connect

source [file join [file dirname [info script]] vias.tcl]

# detailed routing
set route_args [list -save_guide_updates -verbose 1]
detailed_route {*}$route_args -output_drc $reports/route_drc.rpt

# each remaining antenna costs another round of repair and detailed routing, and on detailed routes the repair takes
# one iteration a round
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 50 -allow_congestion
  check_placement -verbose
  global_connect
  detailed_route {*}$route_args -output_drc $reports/route_drc_$round.rpt
}
set antennas [check_antennas -report_file $reports/route_antennas.txt]

write_db $build/route.odb

set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
    incr diodes
  }
}
set report [open $reports/route.txt w]
puts $report [format "%-34s %d" "router violations" [drt::detailed_route_num_drvs]]
puts $report [format "%-34s %d" "nets with antenna violations" $antennas]
puts $report [format "%-34s %d" "antenna diodes" $diodes]
puts $report [format "%-34s %d" "decap cells" $decaps]
close $report
