set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $::env(THREADS)
set started [clock seconds]

# design at both corners
define_corners slow fast
read_liberty -corner slow $::env(CELL_LIB_SLOW)
read_liberty -corner slow $::env(SRAM_LIB_SLOW)
read_liberty -corner fast $::env(CELL_LIB_FAST)
read_liberty -corner fast $::env(SRAM_LIB_FAST)
read_db $build/route.odb
set block [ord::get_db_block]
source [file join [file dirname [info script]] layer_rc.tcl]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate*}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_routing_layers -signal Metal2-TopMetal1

# extracted parasitics
# extraction rewrites the wires it reads, which the detailed router then refuses (DRT-1010), so it runs in a session
# of its own on the database as written
set extract_script [file join [file dirname [info script]] extract.tcl]
proc extract_corners {database name} {
  set build $::env(BUILD_DIR)
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_SPEF) $build/$name
  file mkdir $build/logs
  exec openroad -no_init -no_splash -exit $::extract_script > $build/logs/$name.log 2>@1
  read_spef -corner slow $build/${name}_slow.spef
  read_spef -corner fast $build/${name}_fast.spef
}

proc timing_figures {} {
  set figures {}
  foreach corner {slow fast} {
    foreach side {max min} {
      set worst inf
      set total 0.0
      foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + min($slack, 0.0)}]
      }
      lappend figures [format %.3f $worst] [format %.3f $total]
    }
  }
  lappend figures [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
  return $figures
}

extract_corners $build/route.odb eco_before
set before [timing_figures]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_before.txt

# repair
# Slew and capacitance are repaired with a margin below the Liberty limits, since the new routes differ a little.
# Hold repair sees scan_en and scan_mode free, so that the shift paths along the chains are repaired too. Nets that
# the repair changes are estimated from their placement and the rest keep the extraction, since the global routes
# read back from a routed database miss some pins, which stops the resizer's estimates from them (RSZ-0074)
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
est::set_parasitics_src placement
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0.05 -verbose
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
unset_dont_use [get_lib_cells sg13g2_dlygate*]
repair_timing -hold -hold_margin 0.05 -verbose
set_dont_use [get_lib_cells sg13g2_dlygate*]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin 0.05 -verbose

# dead buffers
# placement repair can leave a buffer whose net lost all its loads to later buffering, which serves nothing
set dead 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
  set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr dead
  }
}

# legalization
# only new and resized cells move
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    incr changed
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# routing
# Rerouting only the changed nets stopped the detailed router on pins of untouched nets that a new neighbour left
# without an access point (DRT-1231), and again after those nets were cleared, so every signal net is routed anew
# from fresh global routes with the settings of the routing stage
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# the diodes were placed for the old routes, and the new ones get their own
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
    odb::dbInst_destroy $inst
  }
}
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5-TopMetal1 0.0
global_route -congestion_iterations 50 -verbose -congestion_report_file $reports/eco_congestion.rpt

repair_antennas -iterations 5 -ratio_margin 50
check_placement -verbose
global_connect
source [file join [file dirname [info script]] vias.tcl]
set route_args [list -save_guide_updates -verbose 1]
detailed_route {*}$route_args -output_drc $reports/eco_drc.rpt
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 50
  check_placement -verbose
  global_connect
  detailed_route {*}$route_args -output_drc $reports/eco_drc_$round.rpt
}
set antennas [check_antennas -report_file $reports/eco_antennas.txt]

write_db $build/eco.odb

# figures after the new routes are extracted
extract_corners $build/eco.odb eco_after
set after [timing_figures]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
file delete {*}[glob -nocomplain $build/eco_*.spef]

set report [open $reports/eco.txt w]
puts $report [format "%-34s %12s %12s" figure before after]
foreach name {"setup WNS slow (ns)" "setup TNS slow (ns)" "hold WNS slow (ns)" "hold TNS slow (ns)"
              "setup WNS fast (ns)" "setup TNS fast (ns)" "hold WNS fast (ns)" "hold TNS fast (ns)"
              "slew violations" "capacitance violations"} old $before new $after {
  puts $report [format "%-34s %12s %12s" $name $old $new]
}
puts $report ""
puts $report [format "%-34s %d" "cells new or resized" $changed]
puts $report [format "%-34s %d" "dead buffers removed" $dead]
puts $report [format "%-34s %d" "router violations" [drt::detailed_route_num_drvs]]
puts $report [format "%-34s %d" "nets with antenna violations" $antennas]
puts $report [format "%-34s %d" "stage (s)" [expr {[clock seconds] - $started}]]
close $report
