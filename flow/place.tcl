set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $::env(THREADS)

# design
read_db $build/pdn.odb
read_liberty $::env(CELL_LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
source [file join [file dirname [info script]] layer_rc.tcl]
set_routing_layers -signal Metal2-TopMetal1
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate*}
set block [ord::get_db_block]

# constraints
# OpenSTA only warns about a name that matches nothing, so any warning while the SDC is read stops the run
utl::teeStringBegin
read_sdc $::env(SDC_FUNC)
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[WARNING [^\]]+\][^\n]*} $sdc_messages warning]} {
  error "the SDC does not read cleanly: $warning"
}
check_setup -verbose -unconstrained_endpoints > $reports/place_check_setup.txt
set check [open $reports/place_check_setup.txt]
set setup_issues [read $check]
close $check
if {[string match "*unconstrained endpoint*" $setup_issues]} {
  error "unconstrained endpoints, listed in $reports/place_check_setup.txt"
}

# global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# the registers on the macro pins, held so far, may now be resized and legalized with the rest
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

if {$::env(PLACE_STOP) eq "global"} {
  write_db $build/global_place.odb
  exit
}

source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] spares.tcl]

# stall distribution
# The stall register at the east end of the band reaches the clock gates of every register group and the enables of
# all eight macros within one cycle. Each net of its fan-out cone that spans more than 300 um gets a designed tree:
# its loads are gathered into clusters of up to 8 within 150 um, each driven by a sg13g2_buf_4 at its centre, and
# the clusters hang on a trunk of sg13g2_buf_8 repeaters, one at the driver and then every 300 um towards the farthest
# cluster. The cone is followed through eight levels of gates. Generic repair would give these nets the small buffers
# that the estimates call for
proc stall_cone {register depth} {
  set nets {}
  set frontier [list [[$register findITerm Q] getNet]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $frontier {
      if {[dict exists $nets $net]} continue
      dict set nets $net $level
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match sg13g2_slgcp* [$master getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $nets]
}

proc new_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $output
  return $output
}

# Timing-driven global placement leaves buffers of its own (place*) on the stall's nets, and a net's far loads can
# lie behind one that stands next to the driver. The distribution then took the buffer for a single near load: in
# release 1.2 a sg13g2_buf_1 beside a cluster's leaf in bank B's half of the band drove bank A's hold logic 1.26 mm
# away, and that path set the stall group's slack. Those buffers are removed first, so that the designed trees see
# the loads themselves
set placer_buffers {}
foreach net [stall_cone [$block findInst u_out.stall_reg] 20] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver [$driver getInst]
  if {[string match place* [$driver getName]] && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    lappend placer_buffers [$driver getName]
  }
}
if {[llength $placer_buffers]} {
  remove_buffers {*}[lsort -unique $placer_buffers]
}

set stall_buffers 0
set reach [ord::microns_to_dbu 150]
set step [ord::microns_to_dbu 300]
foreach net [stall_cone [$block findInst u_out.stall_reg] 8] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] - driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads [list {*}[lrange [$iterm getAvgXY] 1 2] $iterm]
    }
  }
  if {![llength $loads]} continue
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  lappend xs $driver_x
  lappend ys $driver_y
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $step} continue

  # clusters
  set clusters {}
  foreach load [lsort -integer -index 0 $loads] {
    lassign $load x y
    set placed 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      set cluster [lindex $clusters $index]
      lassign [lindex $cluster 0] first_x first_y
      if {[llength $cluster] < 8 && abs($x - $first_x) + abs($y - $first_y) <= $reach} {
        lset clusters $index end+1 $load
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $load]
    }
  }

  # trunk from the driver towards the farthest cluster, first along the longer axis
  set centres {}
  foreach cluster $clusters {
    set count [llength $cluster]
    set x [expr {[tcl::mathop::+ {*}[lmap load $cluster { lindex $load 0 }]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $cluster { lindex $load 1 }]] / $count}]
    lappend centres [list $x $y $cluster]
  }
  set far [lindex [lsort -integer -decreasing -command [list apply {{x0 y0 a b} {
    expr {abs([lindex $a 0] - $x0) + abs([lindex $a 1] - $y0) - abs([lindex $b 0] - $x0) - abs([lindex $b 1] - $y0)}
  }} $driver_x $driver_y] $centres] 0]
  lassign $far far_x far_y
  set run_x [expr {$far_x - $driver_x}]
  set run_y [expr {$far_y - $driver_y}]
  set length [expr {abs($run_x) + abs($run_y)}]
  # the trunk starts with a repeater at the driver, so that a small gate drives one input instead of the first
  # 300 um and the nearest clusters
  set tap_net [new_buffer sg13g2_buf_8 stall_trunk_$stall_buffers $driver_x $driver_y $net]
  incr stall_buffers
  set taps [list [list $driver_x $driver_y $tap_net]]
  set along_x [expr {abs($run_x) >= abs($run_y)}]
  for {set along $step} {$along < $length} {incr along $step} {
    set first [expr {$along_x ? abs($run_x) : abs($run_y)}]
    if {$along <= $first} {
      set x [expr {$along_x ? $driver_x + ($run_x >= 0 ? $along : -$along) : $driver_x}]
      set y [expr {$along_x ? $driver_y : $driver_y + ($run_y >= 0 ? $along : -$along)}]
    } else {
      set rest [expr {$along - $first}]
      set x [expr {$along_x ? $far_x : $driver_x + ($run_x >= 0 ? $rest : -$rest)}]
      set y [expr {$along_x ? $driver_y + ($run_y >= 0 ? $rest : -$rest) : $far_y}]
    }
    set tap_net [new_buffer sg13g2_buf_8 stall_trunk_$stall_buffers $x $y $tap_net]
    incr stall_buffers
    lappend taps [list $x $y $tap_net]
  }

  # each cluster on its nearest tap
  foreach centre $centres {
    lassign $centre x y cluster
    set best ""
    foreach tap $taps {
      lassign $tap tap_x tap_y candidate
      set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    set output [new_buffer sg13g2_buf_4 stall_leaf_$stall_buffers $x $y $best]
    incr stall_buffers
    foreach load $cluster {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $output
    }
  }
}

# port buffers
# buffer_ports leaves out inputs under case analysis, so scan_en and scan_mode get theirs here
estimate_parasitics -placement
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name ${port}_buffer
}

# electrical repair
# repair_design passes over nets that case analysis holds constant, which would leave the scan enable tree unbuffered,
# so scan_en and scan_mode are freed while it runs
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# detailed placement
detailed_placement
pair_revision_cells
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/place.odb

# timing by path group
estimate_parasitics -placement
set summary [open $reports/place_timing.txt w]
puts $summary [format "%-14s %10s %12s %10s" group wns_ns tns_ns endpoints]
foreach group [sta::path_group_names] {
  set ends [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  if {![llength $ends]} continue
  set worst inf
  set total 0.0
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + min($slack, 0.0)}]
  }
  puts $summary [format "%-14s %10.3f %12.3f %10d" $group $worst $total [llength $ends]]
}
close $summary

# worst paths
# a path end lasts only until the next search, so the endpoints are collected first
set worst_endpoints {}
foreach end [lrange [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19] {
  lappend worst_endpoints [$end pin]
}
file delete $reports/place_paths.txt
foreach endpoint $worst_endpoints {
  report_checks -path_delay max -to $endpoint -fields {slew cap fanout} >> $reports/place_paths.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# utilization
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# utilization by region
set regions [logic_regions]
set region_cells {}
set region_rows {}
foreach {name box} $regions {
  lassign $box x_low y_low x_high y_high
  set row_area 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set width [expr {min([$row_box xMax], $x_high) - max([$row_box xMin], $x_low)}]
    set height [expr {min([$row_box yMax], $y_high) - max([$row_box yMin], $y_low)}]
    if {$width > 0 && $height > 0} {
      set row_area [expr {$row_area + [ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}]
    }
  }
  dict set region_rows $name $row_area
  dict set region_cells $name 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {name region} $regions {
    lassign $region x_low y_low x_high y_high
    if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
      set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      dict set region_cells $name [expr {[dict get $region_cells $name] + $area}]
      break
    }
  }
}

# picture
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/place.png

# congestion
# the global route is only an estimate, run after the database is written and with ten rip-up rounds at most
set_global_routing_layer_adjustment Metal2-TopMetal1 0.3
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $reports/place_congestion.rpt
set route_messages [utl::teeStringEnd]
regexp {Final congestion report:.*?\n(?=\[)} $route_messages congestion
regexp {\nTotal +\d+ +\d+ +([\d.]+)% +(\d+) / +(\d+) / +(\d+)} $congestion -> usage - - overflow
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Routing Congestion" true] $reports/place_congestion.png

# summary
set report [open $reports/place.txt w]
puts $report [format "%-40s %d" "standard cells" $cells]
puts $report [format "%-40s %d" "placement buffers removed from the stall" [llength [lsort -unique $placer_buffers]]]
puts $report [format "%-40s %d" "stall distribution buffers" $stall_buffers]
puts $report [format "%-40s %d" "spare clusters" $spare_clusters]
puts $report [format "%-40s %d" "spare cells" [expr {$spare_clusters * ([dict size $spare_ties] + [llength $spare_mix] / 3)}]]
puts $report [format "%-40s %.0f" "standard cell area (um2)" $cell_area]
puts $report [format "%-40s %.1f" "utilization outside macros (%)" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
foreach {name box} $regions {
  set used [expr {100.0 * [dict get $region_cells $name] / [dict get $region_rows $name]}]
  puts $report [format "%-40s %.1f" "utilization of the $name (%)" $used]
}
puts $report [format "%-40s %.1f" "global route usage (%)" $usage]
puts $report [format "%-40s %d" "global route overflow" $overflow]
puts $report ""
puts $report [string trim $congestion]
close $report
