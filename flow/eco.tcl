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

# legalization and routing of a round
# Only new and resized cells move, each with a site of padding on both sides, so that no pin of an untouched
# neighbour loses its access points to a new cell abutting it (DRT-1231 stopped the router on such pins). The
# clock tree's buffers stand FIRM or FIXED, so a resized one is freed for the legalization and fixed again after it.
# The global router, started incrementally ahead of the round's changes, counts the wires of the routed database as
# used and marks every net of a new, resized, moved or removed cell; at its end it removes those nets' wires and
# routes them again, globally, while all other wires stay as they were. A net on a changed cell whose wire it left
# is cleared after it and routed in detail on its saved global route
proc snapshot {} {
  set masters {}
  set locations {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
  }
  return [list $masters $locations]
}

proc legalize_and_route {snapshot round} {
  global reports route_args
  set block [ord::get_db_block]
  lassign $snapshot masters locations
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  set held {}
  foreach inst $changed {
    if {[$inst getPlacementStatus] ni {PLACED UNPLACED NONE}} {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
    }
  }
  set cells [lmap inst $changed { get_cells [$inst getName] }]
  if {[llength $cells]} {
    set_placement_padding -instances $cells -left 1 -right 1
  }
  set saved_decaps [remove_decaps]
  # Where the rows around a new cell are full, it finds no site among locked neighbours (DPL-0036 on six cells in
  # the north strip, run 012). The unchanged cells within 30 um of a changed one are then freed and legalized with
  # it, and all of them only if that fails too; the nets of every cell that moves are routed again below. Freeing
  # all of them at once in run 012 moved cells across the north strip, and each later round's detailed routing took
  # some 40 minutes
  if {[catch {detailed_placement} message]} {
    set reach [ord::microns_to_dbu 30]
    set boxes {}
    foreach inst $changed {
      lassign [$inst getLocation] x y
      lappend boxes [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
    }
    set freed 0
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "LOCKED" || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      foreach box $boxes {
        lassign $box x_low y_low x_high y_high
        if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
          $inst setPlacementStatus PLACED
          incr freed
          break
        }
      }
    }
    puts "legalization with locked neighbours failed ($message), so $freed unchanged cells within 30 um are freed"
    if {[catch {detailed_placement} message]} {
      puts "legalization with near neighbours freed failed ($message), so all unchanged cells are freed"
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
          $inst setPlacementStatus PLACED
        }
      }
      detailed_placement
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  set restored [restore_decaps $saved_decaps $changed]
  puts "$round: [llength $saved_decaps] decaps taken out, $restored put back"
  check_placement -verbose
  # the padding ends with the legalization, so that later antenna diodes may stand beside the new cells
  if {[llength $cells]} {
    set_placement_padding -instances $cells -left 0 -right 0
  }

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_congestion_$round.rpt
  set left_wired 0
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr left_wired
    }
  }
  global_connect
  detailed_route {*}$route_args -output_drc $reports/eco_drc_$round.rpt
  return [list [llength $changed] [dict size $touched] $left_wired]
}

# global routes
# the routing stage's reserves, with which its global routes were made
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5-TopMetal1 0.0
source [file join [file dirname [info script]] vias.tcl]
source [file join [file dirname [info script]] decaps.tcl]
set route_args [list -save_guide_updates -verbose 1]

# round 1: port register clocks
# Routing can make a clock net far longer than the tree's estimate: the global route of a branch in the central band
# that feeds six leaves in the north strip went round bank A's macros through the channel, 1.9 mm and 0.43 pF, and
# the st_data registers on them arrived 0.43 ns after the port registers' mean on the routed database's extraction
# (sign-off read 0.59 against its bar of 0.5, run 010). The leaf buffer of each port register that arrives more than
# 0.25 ns after the mean at slow, and the buffer that drives it, are made one size stronger. The scan chains' ends
# count here, as in sign-off (u_bank_b.din_q[63], the last of a chain, was 0.69 ns after the mean in run 012). The resized buffers
# are legalized and their nets routed again, and on a routed database the incremental global router took the short
# way over the macros (0.17 pF), so the new clock arrivals come from a new extraction before any timing repair
source [file join [file dirname [info script]] clock_report.tcl]
# A chain of sg13g2_buf_2 between a register's clock pin and its clock net delays that register's clock by about
# 0.09 ns a buffer at slow and 0.04 ns at fast: measured on run 015's ECO database, one to four buffers ahead of
# u_select.replace_q with the extraction of all other nets
set clock_delay_ns 0.09
# The chain is placed at the register's clock pin, so that its last buffer drives a short wire. A chain ahead of
# u_dma.st_last_reg in the north strip gave that pin 154.6 ps of slew at typical against sign-off's 150 (run 015)
proc delay_clock {clock_pin count} {
  lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] - x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $clock_pin -buffer_name clkdelay -net_name clkdelay_net \
      -location $location
    [[sta::sta_to_db_pin $clock_pin] getNet] setSigType CLOCK
  }
}
proc port_spread {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [port_registers 1] {
    lassign [clock_arrival $pin slow] clock arrival
    if {$clock eq "clk"} {
      dict set arrivals $pin $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set values [dict values $arrivals]
  return [list $mean [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}] \
            $arrivals]
}
lassign [port_spread] mean early_before late_before arrivals
global_route -start_incremental
set before_clocks [snapshot]
set stronger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set stronger_driver [dict merge {sg13g2_buf_1 sg13g2_buf_2} $stronger]
set clock_resized {}
dict for {pin arrival} $arrivals {
  if {$arrival <= $mean + 0.25} continue
  set drivers {}
  set iterm [sta::sta_to_db_pin $pin]
  for {set level 0} {$level < 2} {incr level} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend drivers $inst
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} break
  }
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {[dict exists $stronger $master] && ![dict exists $clock_resized [$inst getName]]} {
      dict set clock_resized [$inst getName] "$master [dict get $stronger $master]"
      replace_cell [get_cells [$inst getName]] [dict get $stronger $master]
    }
  }
}
# A port register that arrives more than 0.35 ns before the mean at slow gets a delay chain ahead of its clock pin,
# enough to bring it to 0.25 ns before the mean: after routing, u_lane[4].u_lane.energy_q[13], the last register of a
# scan chain, was 0.51 ns early and sign-off's port skew failed on it (run 015)
set clock_delayed {}
dict for {pin arrival} $arrivals {
  if {$arrival >= $mean - 0.35} continue
  set count [expr {min(4, int(ceil(($mean - 0.25 - $arrival) / $clock_delay_ns)))}]
  delay_clock $pin $count
  dict set clock_delayed [get_full_name $pin] $count
}

# clock nets over the fanout limit (flow/clock_fanout.tcl)
source [file join [file dirname [info script]] clock_fanout.tcl]
set clock_twins [split_clock_nets 8]
# spare flip-flops on branch nets of the tree (flow/spare_clocks.tcl)
source [file join [file dirname [info script]] spare_clocks.tcl]
set spare_clock_buffers [spare_flop_leaf_buffers sg13g2_buf_4]
set round_clocks [legalize_and_route $before_clocks clocks]
write_db $build/eco_clocks.odb
extract_corners $build/eco_clocks.odb eco_clocks
file delete $build/eco_clocks.odb
lassign [port_spread] mean early_after late_after

# round 2: repair
# Slew and capacitance are repaired with a margin below the Liberty limits, since the new routes differ a little.
# Hold repair sees scan_en and scan_mode free, so that the shift paths along the chains are repaired too. Nets that
# the repair changes are estimated from their placement and the rest keep the extraction, since the global routes
# read back from a routed database miss some pins, which stops the resizer's estimates from them (RSZ-0074)
# Slew and capacitance are repaired with scan_en and scan_mode free as well: held constant, their nets carry no
# transition, and the repair passed over the scan enable's fanout buffers, whose wires across the die reached 2.58 ns
# of slew against 2.51 (run 011)
proc free_scan {free} {
  foreach port {scan_en scan_mode} {
    if {$free} {
      unset_case_analysis [get_ports $port]
    } else {
      set_case_analysis 0 [get_ports $port]
    }
  }
}
# Setup repair removes no buffer: the global router then merges the routes of the two nets as read back from the
# routed database, and one that did not reach its pin's position stopped the stage (GRT-0703, run 012)
proc repair {hold} {
  free_scan 1
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  free_scan 0
  repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -verbose
  if {$hold} {
    free_scan 1
    unset_dont_use [get_lib_cells sg13g2_dlygate*]
    repair_timing -hold -hold_margin 0.05 -verbose
    set_dont_use [get_lib_cells sg13g2_dlygate*]
    free_scan 0
    repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -verbose
  }
}
# The registers on the macros' pins keep their cell and site through the repair: in run 012 the repair made
# u_bank_a.rdata_q[237] one size stronger, the legalization found it a site 350 um from its macro pin, and the
# pin's net then loaded A_DOUT[45] with 129.5 fF against 64. Their nets may still be buffered
set pin_registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] isSequential]} {
        dict set pin_registers [$cell getName] $cell
      }
    }
  }
}
# A dont-touch register stops the repair where it buffers the register's input net (RSZ-3006, run 015), so a
# register that the repair resizes gets its cell back after it, at the site it had
proc restore_pin_registers {snapshot pin_registers} {
  lassign $snapshot masters
  set restored 0
  dict for {name cell} $pin_registers {
    set master [dict get $masters $name]
    if {[[$cell getMaster] getName] ne $master} {
      $cell swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
  return $restored
}

global_route -start_incremental
set before_repair [snapshot]
est::set_parasitics_src placement

repair 1
set pin_restored [restore_pin_registers $before_repair $pin_registers]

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
set round_repair [legalize_and_route $before_repair repair]

# antennas
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 50 -allow_congestion
  check_placement -verbose
  global_connect
  detailed_route {*}$route_args -output_drc $reports/eco_drc_antenna_$round.rpt
}
set antennas [check_antennas -report_file $reports/eco_antennas.txt]

write_db $build/eco.odb

# figures after the new routes are extracted
extract_corners $build/eco.odb eco_after
set after [timing_figures]

# round 3: what the second round's new routes left
# Repair after the second round still works on estimates for the nets it changes. Where the extraction of its result
# shows setup, slew or capacitance misses, setup and the electrical limits are repaired once more on it, and routed
# the same way; hold is repaired too where a register's clock was delayed. The round runs again, up to three passes,
# where its own new routes leave a miss: in run 015 one gate that the round had not touched came out 5 fF over its
# limit
# OpenSTA's violator list and count (report_check_types -violators, max_capacitance_violation_count) left out
# place9041/X at 0.30047 pF against its limit of 0.3 in run 015, which its report of the worst pin showed and sign-off
# counted; with every capacitance 2% higher, the list named it. So the extraction also writes a slow SPEF with 2% more
# capacitance, and a session of its own lists the slew and capacitance misses on it: the pins within about 2% of a
# limit, which the round takes as misses
set near_script [file join [file dirname [info script]] near_limits.tcl]
proc near_limit_pins {} {
  set ::env(NEAR_DB) $::build/eco.odb
  set ::env(NEAR_SPEF) $::build/eco_after_slow_margin.spef
  set ::env(NEAR_REPORT) $::reports/eco_near_limits.txt
  exec openroad -no_init -no_splash -exit $::near_script > $::build/logs/eco_near_limits.log 2>@1
  set pins {}
  set text [read [set file [open $::env(NEAR_REPORT)]]]
  close $file
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} { lappend pins $name }
  }
  return $pins
}
# The repair evaluates a net on its own estimate, which can lie under the extraction, and then leaves it. So each
# buffer that drives a net over its slew or capacitance limit on this extraction first gets the next size, whose
# limits are higher
proc fix_electrical {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} return
  set iterm [sta::sta_to_db_pin $pin]
  set driver [expr {[$iterm isOutputSignal] ? $iterm : [[$iterm getNet] getFirstOutput]}]
  if {$driver eq "NULL"} return
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[dict exists $::stronger_driver $master] && ![dict exists $::upsized [$inst getName]]} {
    dict set ::upsized [$inst getName] "$master [dict get $::stronger_driver $master]"
    replace_cell [get_cells [$inst getName]] [dict get $::stronger_driver $master]
  } elseif {![dict exists $::stronger_driver $master] && [$iterm isOutputSignal] && ![dict exists $::upsized $name]
            && [[$iterm getNet] getSigType] eq "SIGNAL"} {
    # a register or gate over its capacitance limit (u_bank_a.rdata_q[239] at 0.33 pF against 0.30 in run 015,
    # whose cell the macro pin registers keep) gets a buffer beside it that takes its whole net
    dict set ::upsized $name "buffered by sg13g2_buf_4"
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -buffer_name capbuf -net_name capbuf_net
  }
}
set round_last {0 0 0}
set last_passes 0
set upsized {}
set skewed {}
for {set pass 1} {$pass <= 3} {incr pass} {
  lassign $after setup_slow - - - - - - - slews capacitances
  set near [near_limit_pins]
  if {!($setup_slow < 0.02 || $slews > 0 || $capacitances > 0 || [llength $near] > 0)} break
  incr last_passes
  global_route -start_incremental
  set before_last [snapshot]
  # slew and capacitance misses of this extraction, first as OpenSTA lists them
  report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_round2.txt
  foreach text [split [read [set file [open $reports/eco_electrical_round2.txt]]] \n] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $text -> name]} { fix_electrical $name }
  }
  close $file
  # then the pins within 2% of a limit
  foreach name $near { fix_electrical $name }
  # Useful skew: a register whose setup slack on this extraction is under 0.02 ns, and over -1.0 ns, gets a delay chain
  # ahead of its clock pin when the paths that it launches have the slack to give. u_select.replace_q failed by
  # 0.43 ns in run 015 with its clock 0.68 ns earlier than that of the registers that launch its path, and 1.33 ns
  # of slack after it. The hold that the chain costs its inputs is repaired in this round. Chains run to 12 buffers:
  # in run 016 the same register failed by 0.647 ns, which needs 9, and the limit of 8 left it failing
  set port_cells [lmap clock_pin [port_registers 1] { get_full_name [get_cells -of_objects $clock_pin] }]
  set failing {}
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max 0.02] {
    lappend failing [get_property $end endpoint] [get_property $end slack]
  }
  foreach {pin slack} $failing {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "D" || ![[[$iterm getInst] getMaster] isSequential]} continue
    set count [expr {int(ceil((0.08 - $slack) / $clock_delay_ns))}]
    if {$count > 12} continue
    set cell [get_cells -of_objects $pin]
    # a port register keeps its clock: a chain ahead of u_dma.st_last_reg, which drives st_last, put it 0.73 ns after
    # the port registers' mean at sign-off, against 0.5 (run 015)
    if {[get_full_name $cell] in $port_cells} continue
    set after_slack [get_property [lindex [find_timing_paths -path_delay max -from $cell -scenes slow] 0] slack]
    if {$after_slack < $count * $clock_delay_ns + 0.2} continue
    delay_clock [get_pins -of_objects $cell -filter "name==CLK"] $count
    dict set skewed [get_full_name $cell] [list $slack $count]
  }
  est::set_parasitics_src placement
  repair [expr {[dict size $skewed] > 0}]
  incr pin_restored [restore_pin_registers $before_last $pin_registers]
  set round_last [legalize_and_route $before_last last]
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 50 -allow_congestion
    check_placement -verbose
    global_connect
    detailed_route {*}$route_args -output_drc $reports/eco_drc_last_antenna_$round.rpt
  }
  set antennas [check_antennas -report_file $reports/eco_antennas.txt]
  write_db $build/eco.odb
  extract_corners $build/eco.odb eco_after
  set after [timing_figures]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
set near_after [near_limit_pins]
file delete {*}[glob -nocomplain $build/eco_*.spef]

set report [open $reports/eco.txt w]
puts $report [format "%-34s %12s %12s" figure before after]
foreach name {"setup WNS slow (ns)" "setup TNS slow (ns)" "hold WNS slow (ns)" "hold TNS slow (ns)"
              "setup WNS fast (ns)" "setup TNS fast (ns)" "hold WNS fast (ns)" "hold TNS fast (ns)"
              "slew violations" "capacitance violations"} old $before new $after {
  puts $report [format "%-34s %12s %12s" $name $old $new]
}
puts $report ""
puts $report [format "%-34s %d" "pins within 2% of a limit" [llength $near_after]]
foreach name $near_after {
  puts $report "  $name"
}
puts $report [format "%-34s %+.3f / %+.3f" "port registers, earliest from mean" $early_before $early_after]
puts $report [format "%-34s %+.3f / %+.3f" "port registers, latest from mean" $late_before $late_after]
puts $report [format "%-34s %d" "clock buffers made stronger" [dict size $clock_resized]]
dict for {name change} $clock_resized {
  puts $report [format "  %-32s %s" $name [join $change " to "]]
}
foreach round {clocks repair last} figures [list $round_clocks $round_repair $round_last] {
  lassign $figures changed touched left_wired
  puts $report [format "%-34s %d / %d / %d" "$round: cells, nets, nets cleared" $changed $touched $left_wired]
}
puts $report [format "%-34s %d" "last: passes" $last_passes]
puts $report [format "%-34s %d" "last: drivers made stronger" [dict size $upsized]]
puts $report [format "%-34s %d" "port registers delayed" [dict size $clock_delayed]]
dict for {name count} $clock_delayed {
  puts $report [format "  %-32s %d buffers" $name $count]
}
puts $report [format "%-34s %d" "last: registers skewed" [dict size $skewed]]
dict for {name figures} $skewed {
  puts $report [format "  %-32s slack %.3f ns, %d buffers" $name {*}$figures]
}
puts $report [format "%-34s %d" "clock nets split for fanout" [llength $clock_twins]]
puts $report [format "%-34s %d" "spare flops given a leaf buffer" [llength $spare_clock_buffers]]
foreach added $spare_clock_buffers {
  lassign $added flop branch buffer
  puts $report [format "  %-32s %s, on %s" $flop $buffer $branch]
}
puts $report [format "%-34s %d" "macro pin registers given back their cell" $pin_restored]
puts $report [format "%-34s %d" "dead buffers removed" $dead]
set decap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $decap_masters} {
    incr decap_count
  }
}
puts $report [format "%-34s %d" "decap cells" $decap_count]
puts $report [format "%-34s %d" "router violations" [drt::detailed_route_num_drvs]]
puts $report [format "%-34s %d" "nets with antenna violations" $antennas]
puts $report [format "%-34s %d" "stage (s)" [expr {[clock seconds] - $started}]]
close $report
