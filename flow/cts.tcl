set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $::env(THREADS)
set corners {slow fast}
set started [clock seconds]
set steps {}

# design at both corners
define_corners {*}$corners
read_liberty -corner slow $::env(CELL_LIB_SLOW)
read_liberty -corner slow $::env(SRAM_LIB_SLOW)
read_liberty -corner fast $::env(CELL_LIB_FAST)
read_liberty -corner fast $::env(SRAM_LIB_FAST)
read_db $build/scan.odb
source [file join [file dirname [info script]] layer_rc.tcl]
set_routing_layers -signal Metal2-TopMetal1
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate*}
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_report.tcl]

# floorplan landmarks
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set channel_west [$core xMin]
set channel_east [$core xMax]
set band_low [$core yMin]
set band_high [$core yMax]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xCenter]} {
    set channel_west [expr {max($channel_west, [$box xMax])}]
  } else {
    set channel_east [expr {min($channel_east, [$box xMin])}]
  }
  if {[string match *u_c1* [$inst getName]]} {
    set band_low [expr {max($band_low, [$box yMax])}]
  }
  if {[string match *u_c0* [$inst getName]]} {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
  lappend macro_pins [$inst findITerm A_CLK]
}
set root_x [expr {($channel_west + $channel_east) / 2}]
set root_y [expr {($band_low + $band_high) / 2}]

proc add_buffer {master name x y input {output ""}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  if {$output eq ""} {
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
  }
  [$inst findITerm X] connect $output
  return $output
}

# clock trunk
# the clk pin lies on the south edge at the foot of the middle channel, so the trunk runs up the channel to the root in
# the central band, with a buffer every 300 um. Its nets have a single sink each, which the tree builder passes over,
# so the tree starts at the root
set clk_net [[$block findBTerm clk] getNet]
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
foreach iterm [$clk_net getITerms] {
  $iterm disconnect
  if {$iterm ni $macro_pins} {
    $iterm connect $root_net
  }
}
set pin_box [[$block findBTerm clk] getBBox]
set trunk_x [$pin_box xCenter]
set trunk_y [expr {[$core yMin] + $row_height / 2}]
set run [expr {abs($root_x - $trunk_x)}]
set length [expr {$run + $root_y - $trunk_y}]
set trunk_steps [expr {int(ceil($length / double([ord::microns_to_dbu 300])))}]
set net $clk_net
for {set step 0} {$step <= $trunk_steps} {incr step} {
  set along [expr {$step * $length / $trunk_steps}]
  if {$along <= $run} {
    set x [expr {$trunk_x + ($root_x >= $trunk_x ? $along : -$along)}]
    set y $trunk_y
  } else {
    set x $root_x
    set y [expr {$trunk_y + $along - $run}]
  }
  set net [add_buffer sg13g2_buf_16 clk_trunk_$step $x $y $net [expr {$step == $trunk_steps ? $root_net : ""}]]
}

# clock tree
# Liberty limits every net to a fanout of 8, the clock too, so leaf clusters hold 8 sinks at most and the tree is
# buffered every 200 um
set tree_started [clock seconds]
clock_tree_synthesis \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_4 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -distance_between_buffers 200 \
  -dont_use_dummy_load
lappend steps "clock tree synthesis" [expr {[clock seconds] - $tree_started}]
report_cts -out_file $reports/cts_tree.txt

# clock net repair
# where an H-tree collapses over a small region its root drives more than the fanout limit of 8, and a few of its last
# buffers reach sinks hundreds of um away, whose clock pins then see slews above 150 ps. Such loads are moved to new
# buffers placed among them
proc move_loads {net loads name} {
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] - load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set count [llength $loads]
  set master [[[[$net getFirstOutput] getInst] getMaster] getName]
  set output [add_buffer $master $name [expr {$x / $count}] [expr {$y / $count}] $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
}

set reach [ord::microns_to_dbu 150]
set group_reach [ord::microns_to_dbu 100]
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list {*}[lrange [$iterm getAvgXY] 1 2] $iterm]
    }
  }
  lassign [$driver getAvgXY] - driver_x driver_y

  if {[llength $loads] > 8} {
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set size [expr {int(ceil([llength $loads] / ceil([llength $loads] / 8.0)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      move_loads $net [lmap load [lrange $loads $first [expr {$first + $size - 1}]] { lindex $load 2 }] clkbuf_split_$split_nets
      incr split_nets
    }
    continue
  }

  set far {}
  foreach load $loads {
    lassign $load x y iterm
    if {[[$iterm getMTerm] getName] ne "CLK" || [string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} continue
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far $load
    }
  }
  set groups {}
  foreach load [lsort -integer -index 0 $far] {
    lassign $load x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] group_x group_y
      if {abs($x - $group_x) + abs($y - $group_y) <= $group_reach} {
        lset groups $index end+1 $load
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $load]
    }
  }
  foreach group $groups {
    move_loads $net [lmap load $group { lindex $load 2 }] clkbuf_split_$split_nets
    incr split_nets
  }
}

# macro clock branch
# the macros take the clock from the root through a branch of their own, ahead of the register tree, so that their
# input hold is met by the clock advance instead of delay cells on about 1,100 pins, and their read data gains as much
set branch_net [add_buffer sg13g2_buf_16 clk_macro_branch $root_x [expr {$root_y + $row_height}] $root_net]
set bank_nets {}
foreach iterm $macro_pins {
  set inst [$iterm getInst]
  regexp {u_bank_([ab])\\?\.u_(r|c0|c1|s)} [$inst getName] -> bank role
  lassign [$iterm getAvgXY] - pin_x pin_y
  if {![dict exists $bank_nets $bank]} {
    dict set bank_nets $bank [add_buffer sg13g2_buf_16 clk_macro_$bank $pin_x $root_y $branch_net]
  }
  set box [$inst getBBox]
  if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
    set y [expr {[$box yMin] - 3 * $row_height}]
  } else {
    set y [expr {[$box yMax] + 2 * $row_height}]
  }
  set net [add_buffer sg13g2_buf_8 clk_macro_${bank}_$role $pin_x $y [dict get $bank_nets $bank]]
  $iterm connect $net
}

# legalization
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# branch balancing
# each branch below a clock gate, and the ungated registers, is brought to the mean arrival of all registers by delay
# buffers ahead of its root or by taking out some that the tree builder put there, with the count that leaves the
# smaller error over both corners. The tree builder matches the branches on their average at one corner and in whole
# buffers, which left them up to 0.2 ns apart
proc branch_root {iterm} {
  set net [$iterm getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match sg13g2_slgcp_* [[$driver getMaster] getName]] || [string match clkbuf_regs_* [$driver getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc mean_arrival {pins corner} {
  set times [lmap pin $pins { lindex [clock_arrival $pin $corner] 1 }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set branches {}
set registers {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set root [branch_root $iterm]
  if {$root ne ""} {
    dict lappend branches $root $pin
    lappend registers $pin
  }
}

sta::worst_slack_cmd max
set delay_buffer [lindex [lsearch -inline -all -glob [lmap inst [$block getInsts] { $inst getName }] delaybuf_*] 0]
if {$delay_buffer eq ""} {
  error "the tree holds no delay buffer to measure the delay of one by"
}
set delay_buffer [get_cells $delay_buffer]
foreach corner $corners {
  dict set target $corner [mean_arrival $registers $corner]
  dict set buffer_delay $corner [expr {[lindex [clock_arrival [get_pins -of_objects $delay_buffer -filter "direction == output"] $corner] 1] \
    - [lindex [clock_arrival [get_pins -of_objects $delay_buffer -filter "direction == input"] $corner] 1]}]
}

set moves {}
dict for {root pins} $branches {
  set offsets {}
  foreach corner $corners {
    dict set offsets $corner [expr {[mean_arrival $pins $corner] - [dict get $target $corner]}]
  }
  set best 0
  set best_error inf
  for {set buffers -12} {$buffers <= 12} {incr buffers} {
    set error [tcl::mathfunc::max {*}[lmap corner $corners { expr {abs([dict get $offsets $corner] + $buffers * [dict get $buffer_delay $corner])} }]]
    if {$error < $best_error - 0.005} {
      set best $buffers
      set best_error $error
    }
  }
  dict set moves $root [list [llength $pins] $offsets $best]
}

set balance [open $reports/cts_balance.txt w]
puts $balance "mean arrival of each branch against that of all registers, before balancing"
puts $balance ""
puts $balance [format "%-28s %9s %14s %14s %8s" branch registers slow_offset_ns fast_offset_ns buffers]
set balance_buffers 0
dict for {root move} $moves {
  lassign $move count offsets best
  set input [$root findITerm [expr {[$root findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
  lassign [$root getLocation] x y
  set applied 0
  if {$best > 0} {
    set net [$input getNet]
    for {set index 0} {$index < $best} {incr index} {
      set net [add_buffer sg13g2_buf_8 clkbuf_balance_$balance_buffers $x $y $net]
      incr balance_buffers
    }
    $input disconnect
    $input connect $net
    set applied $best
  }
  while {$applied > $best} {
    set net [$input getNet]
    set driver [[$net getFirstOutput] getInst]
    if {![string match delaybuf_* [$driver getName]] || [llength [$net getITerms]] != 2} break
    set upstream [[$driver findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $input connect $upstream
    incr applied -1
  }
  puts $balance [format "%-28s %9d %14.3f %14.3f %8d" [string map {.u_cell "" \\ ""} [$root getName]] $count \
    [dict get $offsets slow] [dict get $offsets fast] $applied]
}
close $balance

detailed_placement
estimate_parasitics -placement

# port register balancing
# Port budgets count from the mean arrival at the registers, so a port register far from that mean gains or loses the
# difference. Registers on the clk ports that arrive more than 0.2 ns before the registers' mean are given buffers of
# their own ahead of the clock pin, measured at the slow corner, where the spread is largest. Raising them to the
# latest instead put 286 buffers on the st_data registers' branch and its neighbours in the north strip, which
# could then not be legalized after repair (DPL-0036, run 014); late ones are mended in the ECO's first round
sta::worst_slack_cmd max
set port_pins [port_registers]
set arrivals [lmap pin $port_pins { lindex [clock_arrival $pin slow] 1 }]
set port_floor [expr {[mean_arrival $registers slow] - 0.2}]
set port_buffers 0
set port_buffer_delay 0.12
foreach pin $port_pins arrival $arrivals {
  set count [expr {min(4, int(ceil(($port_floor - $arrival) / $port_buffer_delay)))}]
  if {$count <= 0} continue
  set iterm [sta::sta_to_db_pin $pin]
  lassign [[$iterm getInst] getLocation] x y
  set net [$iterm getNet]
  for {set index 0} {$index < $count} {incr index} {
    set net [add_buffer sg13g2_buf_2 clkbuf_port_$port_buffers $x $y $net]
    incr port_buffers
  }
  $iterm disconnect
  $iterm connect $net
}

detailed_placement
estimate_parasitics -placement

# constraints after the tree
# the port budgets count from the mean register arrival, which only the built tree gives
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# timing by path group and corner
proc timing_summary {file corners} {
  set summary [open $file w]
  puts $summary [format "%-12s %-6s %10s %12s %10s %12s %10s" group corner setup_ns setup_tns_ns hold_ns hold_tns_ns endpoints]
  foreach group [sta::path_group_names] {
    foreach corner $corners {
      set row {}
      foreach side {max min} {
        set ends [find_timing_paths -path_group [list $group] -path_delay $side -scenes $corner \
          -group_path_count 1000000 -endpoint_path_count 1]
        set worst inf
        set total 0.0
        foreach end $ends {
          set slack [sta::time_sta_ui [$end slack]]
          set worst [expr {min($worst, $slack)}]
          set total [expr {$total + min($slack, 0.0)}]
        }
        lappend row $worst $total
      }
      if {![llength $ends]} continue
      puts $summary [format "%-12s %-6s %10.3f %12.3f %10.3f %12.3f %10d" $group $corner {*}$row [llength $ends]]
    }
  }
  close $summary
}

timing_summary $reports/cts_timing_before_repair.txt $corners
report_clock_arrivals $reports/cts_clock_before_repair.txt $corners

# timing repair
# the hold repair sees scan_en and scan_mode free, so that the shift paths along the chains are repaired with the
# functional ones, and it may use delay cells, which give about three times the delay of a buffer for their area.
# It can put a delay cell on a shared input such as st_ready at the cost of setup, so setup is repaired once more
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
set repair_started [clock seconds]
repair_timing -setup -setup_margin 0.1 -verbose
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
unset_dont_use [get_lib_cells sg13g2_dlygate*]
repair_timing -hold -hold_margin 0.05 -verbose
set_dont_use [get_lib_cells sg13g2_dlygate*]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin 0.1 -verbose
lappend steps "timing repair" [expr {[clock seconds] - $repair_started}]
set cells_added {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    dict incr cells_added [[$inst getMaster] getName]
  }
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build/cts.odb

# reports
timing_summary $reports/cts_timing.txt $corners
report_clock_arrivals $reports/cts_clock.txt $corners

# macro pin hold
set report [open $reports/cts_macro_hold.txt w]
puts $report [format "%-6s %10s %10s %10s" corner pins hold_ns violations]
foreach corner $corners {
  set ends [find_timing_paths -path_group macro_pins -path_delay min -scenes $corner -group_path_count 1000000 -endpoint_path_count 1]
  set worst inf
  set violations 0
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    set worst [expr {min($worst, $slack)}]
    incr violations [expr {$slack < 0}]
  }
  puts $report [format "%-6s %10d %10.3f %10d" $corner [llength $ends] $worst $violations]
}
close $report

# worst paths
file delete $reports/cts_paths.txt
foreach corner $corners {
  foreach side {max min} {
    set endpoints {}
    foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
      lappend endpoints [$end pin]
    }
    foreach endpoint $endpoints {
      report_checks -path_delay $side -scenes $corner -to $endpoint -format full_clock_expanded -fields {slew cap fanout} \
        >> $reports/cts_paths.txt
    }
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

set report [open $reports/cts.txt w]
puts $report [format "%-34s %d" "trunk buffers" [expr {$trunk_steps + 1}]]
puts $report [format "%-34s %d" "buffers added by clock net repair" $split_nets]
puts $report [format "%-34s %d" "buffers added by branch balancing" $balance_buffers]
puts $report [format "%-34s %d" "buffers added ahead of port registers" $port_buffers]
puts $report [format "%-34s %d" "cells added by timing repair" [tcl::mathop::+ 0 {*}[dict values $cells_added]]]
foreach master [lsort [dict keys $cells_added]] {
  puts $report [format "%-34s %d" "  $master" [dict get $cells_added $master]]
}
foreach {step seconds} $steps {
  puts $report [format "%-34s %d" "$step (s)" $seconds]
}
puts $report [format "%-34s %d" "stage (s)" [expr {[clock seconds] - $started}]]
close $report
