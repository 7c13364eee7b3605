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
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5-TopMetal1 0.05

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
# Slew and capacitance are repaired with a margin below the Liberty limits, since the rerouted nets change a little.
# Hold repair sees scan_en and scan_mode free, so that the shift paths along the chains are repaired too
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# the resizer rewires routed nets as it buffers them, so every net whose pins changed, and every net of a cell that
# was resized or moved, loses its wires and is routed again
proc clear_changed_wires {cells_before pins_before} {
  set block [ord::get_db_block]
  set nets {}
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set nets $name 1
    }
  }
  dict for {name state} [cell_state] {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  foreach name [dict keys $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict keys $nets]
}

set cells_before [cell_state]
set pins_before [net_pins]
# Nets that the repair changes are estimated from their placement, and the rest keep the extraction. Global routes
# read back from a routed database miss some pins, which stops the resizer's estimates from them (RSZ-0074) and the
# incremental router (GRT-0703), so the changed nets are routed globally only after the repair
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

# legalization
# only new and resized cells move, so that the rest of the routing stands
set changed {}
dict for {name state} [cell_state] {
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [lindex $state 0]} {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    dict set changed $name 1
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
set rerouted [clear_changed_wires $cells_before $pins_before]
global_route -congestion_iterations 50 -congestion_report_file $reports/eco_congestion.rpt

# antennas and detailed routing
# a diode joins a net that may keep its wires, so those nets are cleared too
set cells_before [cell_state]
set pins_before [net_pins]
repair_antennas -ratio_margin 50
check_placement -verbose
global_connect
lappend rerouted {*}[clear_changed_wires $cells_before $pins_before]
set route_args [list -save_guide_updates -verbose 1]
detailed_route {*}$route_args -output_drc $reports/eco_drc.rpt
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  set cells_before [cell_state]
  set pins_before [net_pins]
  repair_antennas -ratio_margin 50
  check_placement -verbose
  global_connect
  lappend rerouted {*}[clear_changed_wires $cells_before $pins_before]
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
puts $report [format "%-34s %d" "cells new or resized" [dict size $changed]]
puts $report [format "%-34s %d" "nets routed again" [llength [lsort -unique $rerouted]]]
puts $report [format "%-34s %d" "router violations" [drt::detailed_route_num_drvs]]
puts $report [format "%-34s %d" "nets with antenna violations" $antennas]
puts $report [format "%-34s %d" "stage (s)" [expr {[clock seconds] - $started}]]
close $report
