set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $::env(THREADS)

read_db $build/place.odb
set block [ord::get_db_block]
set db [ord::get_db]

# synchronizer stages
set stages [open $build/synchronizers.txt]
set synchronizers [split [string trim [read $stages]] "\n"]
close $stages
set stage_names {}
foreach name $synchronizers {
  dict set stage_names $name 1
}

# clock domains
# each clock pin is traced back through clock gates, buffers and inverters to its port, and the inversions are
# counted, so that a flip-flop on the falling edge would show up as one that needs a lockup latch
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc clock_source {net} {
  set inversions 0
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {clk ring_clk}} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver and reaches no clock port"
    }
    set cell [$driver getInst]
    switch -glob -- [[$cell getMaster] getName] {
      sg13g2_slgcp_* { set input CLK }
      sg13g2_buf_* { set input A }
      sg13g2_inv_* { set input A; incr inversions }
      default { error "clock net [$net getName] is driven by [$cell getName] of [[$cell getMaster] getName]" }
    }
    set net [[$cell findITerm $input] getNet]
  }
}

set domains {clk {} ring_clk {}}
set sources {}
set plain 0
set spare_flops 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
  set name [plain_name $inst]
  # a spare flip-flop stays out of the chains, so that using it in a metal-only change leaves the chains as they are
  if {[string match spare_*_flop $name]} {
    incr spare_flops
    continue
  }
  if {[$inst findITerm SCD] eq "NULL"} {
    if {![dict exists $stage_names $name]} {
      error "$name is a plain flip-flop but no synchronizer stage"
    }
    incr plain
    continue
  }
  if {[dict exists $stage_names $name]} {
    error "synchronizer stage $name is a scan flip-flop"
  }
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    error "$name is a [[$inst getMaster] getName], not a rising-edge scan flip-flop"
  }
  set net [$clock_pin getNet]
  if {![dict exists $sources $net]} {
    dict set sources $net [clock_source $net]
  }
  lassign [dict get $sources $net] clock inversions
  if {$inversions % 2} {
    error "$name is clocked by an inverted $clock and would need a lockup latch"
  }
  set box [$inst getBBox]
  dict lappend domains $clock [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
if {$plain != [llength $synchronizers]} {
  error "[llength $synchronizers] synchronizer stages are listed, but $plain plain flip-flops were found"
}

# chain regions
# the clk flip-flops are cut into eight slices of equal count from west to east, and chain 8 takes the ring_clk ones
set clk_flops [lsort -integer -index 0 [dict get $domains clk]]
set count [llength $clk_flops]
set regions {}
set first 0
for {set chain 0} {$chain < 8} {incr chain} {
  set size [expr {$count / 8 + ($chain < $count % 8)}]
  lappend regions [lrange $clk_flops $first [expr {$first + $size - 1}]]
  incr first $size
}
lappend regions [dict get $domains ring_clk]

# chain order
# each chain runs north through the western half of its region and back south through the eastern half, in strips
# whose height balances the run along each strip against the steps between strips, so that both ends lie at the south
# edge near the scan ports
proc snake {points northward} {
  if {[llength $points] < 2} {
    return $points
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set width [expr {max(1000, [tcl::mathfunc::max {*}$xs] - $x_low)}]
  set height [expr {max(1000, [tcl::mathfunc::max {*}$ys] - $y_low)}]
  set strip [expr {max(5000.0, sqrt(3.0 * $width * $height / [llength $points]))}]
  set strips {}
  foreach point $points {
    dict lappend strips [expr {int(([lindex $point 1] - $y_low) / $strip)}] $point
  }
  set order [lsort -integer [dict keys $strips]]
  if {!$northward} {
    set order [lreverse $order]
  }
  set result {}
  set eastward 1
  foreach index $order {
    set row [lsort -integer -index 0 [dict get $strips $index]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend result {*}$row
    set eastward [expr {!$eastward}]
  }
  return $result
}

set chains {}
foreach region $regions {
  set sorted [lsort -integer -index 0 $region]
  set half [expr {([llength $sorted] + 1) / 2}]
  set west [lrange $sorted 0 [expr {$half - 1}]]
  set east [lrange $sorted $half end]
  lappend chains [concat [snake $west 1] [snake $east 0]]
}

# stitching
# a link longer than the reach below gets a buffer beside its driver, so that a flip-flop output carries no long scan
# wire into its functional paths, and repeaters along an L route over the rest
set reach [ord::microns_to_dbu 100]
set repeater_pitch [ord::microns_to_dbu 400]
set repeater_master [$db findMaster sg13g2_buf_2]
set repeaters 0
set fanout_buffers 0

proc add_buffer {master name x y input} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [$inst findITerm X] connect $output
  return $output
}

proc link {net from to load chain} {
  global reach repeater_pitch repeater_master repeaters
  lassign $from x y
  lassign $to to_x to_y
  set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
  if {$length > $reach} {
    set steps [expr {max(1, int(ceil(double($length) / $repeater_pitch)))}]
    for {set step 0} {$step < $steps} {incr step} {
      set along [expr {$step * $length / $steps}]
      set run [expr {abs($to_x - $x)}]
      if {$along <= $run} {
        set position [list [expr {$x + ($to_x >= $x ? $along : -$along)}] $y]
      } else {
        set rise [expr {$along - $run}]
        set position [list $to_x [expr {$y + ($to_y >= $y ? $rise : -$rise)}]]
      }
      set net [add_buffer $repeater_master scan_repeater_${chain}_$repeaters {*}$position $net]
      incr repeaters
    }
  }
  $load connect $net
  return $length
}

# liberty allows a fanout of 8, so a flip-flop output that already drives 8 loads passes the chain on from one of its
# buffers, or else from a new buffer that also takes over its farthest load
proc fanout {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  return $loads
}

proc with_room {net} {
  global repeater_master fanout_buffers
  if {[fanout $net] < 8} {
    return $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [fanout $output] < 8} {
      return $output
    }
  }
  lassign [[$net getFirstOutput] getAvgXY] - x y
  set farthest ""
  set distance -1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] - load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) > $distance} {
      set farthest $iterm
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    }
  }
  set output [add_buffer $repeater_master scan_fanout_$fanout_buffers $x $y $net]
  incr fanout_buffers
  $farthest disconnect
  $farthest connect $output
  return $output
}

proc pin_position {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core [$block getCoreArea]
set port_master [$db findMaster sg13g2_buf_1]
set wire_lengths {}
set chain 0
foreach flops $chains {
  # scan input buffer
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  lassign [pin_position $scan_in] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  set net [add_buffer $port_master scan_in_buffer_$chain $x $y [$scan_in getNet]]
  set from [list $x $y]

  set length 0
  foreach point $flops {
    lassign $point x y inst
    incr length [link $net $from [list $x $y] [$inst findITerm SCD] $chain]
    set net [with_room [[$inst findITerm Q] getNet]]
    set from [list $x $y]
  }

  # scan output, formerly tied low
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_buffer [[[$scan_out getNet] getFirstOutput] getInst]
  set tie_net [[$port_buffer findITerm A] getNet]
  [$port_buffer findITerm A] disconnect
  foreach iterm [$tie_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] is driven through [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $tie_net
  set box [$port_buffer getBBox]
  incr length [link $net $from [list [$box xMin] [$box yMin]] [$port_buffer findITerm A] $chain]
  lappend wire_lengths $length
  incr chain
}

# legalization
detailed_placement
check_placement -verbose

# chain list
set listing [open $reports/scan_chains.txt w]
puts $listing "# flow/scan.tcl: chain, position from scan_in, instance"
set chain 0
foreach flops $chains {
  set position 0
  foreach point $flops {
    puts $listing "$chain $position [plain_name [lindex $point 2]]"
    incr position
  }
  incr chain
}
close $listing

set summary [open $reports/scan.txt w]
puts $summary [format "%-6s %-9s %10s %14s" chain clock flops wire_mm]
set chain 0
foreach flops $chains {
  set clock [expr {$chain == 8 ? "ring_clk" : "clk"}]
  puts $summary [format "%-6d %-9s %10d %14.2f" $chain $clock [llength $flops] [expr {[ord::dbu_to_microns [lindex $wire_lengths $chain]] / 1000.0}]]
  incr chain
}
puts $summary ""
puts $summary [format "%-34s %d" "synchronizer stages left out" $plain]
puts $summary [format "%-34s %d" "spare flip-flops left out" $spare_flops]
puts $summary [format "%-34s %d" "lockup latches" 0]
puts $summary [format "%-34s %d" "repeaters" $repeaters]
puts $summary [format "%-34s %d" "buffers for the fanout limit" $fanout_buffers]
close $summary

write_db $build/scan.odb
write_verilog $build/scan.v
