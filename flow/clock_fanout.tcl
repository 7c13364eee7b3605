# Clock nets over the fanout limit, sourced by flow/eco.tcl in its first round.
# Liberty limits every net to a fanout of 8, clock nets too, and an antenna diode counts as a load. The routing
# stage's antenna repair put eight diodes on clknet_4_2_0_clk_root_regs, whose four leaf buffers lie up to 1.1 mm
# from their driver, which made its fanout 12 (run 015). The resizer's repair leaves clock nets alone, so such a net
# is split here: its driver, a buffer, gets a twin of the same size at its own site, fed from the same net, and the
# twin takes the half of the sinks that lie furthest east, each with the diodes that stand nearest to it. The two
# halves keep the wire lengths they had, and their arrivals change by the smaller load on each. The old net loses
# its wires, and both are routed again by the round that follows.
# Returns the names of the new buffers; a net that is still over the limit after the split stops the stage.
proc split_clock_nets {limit} {
  set block [ord::get_db_block]
  set twins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads [lsearch -inline -all -not [$net getITerms] $driver]
    if {[llength $loads] <= $limit} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      error "clock fanout: [$net getName] has [llength $loads] loads and its driver [$inst getName] is no buffer"
    }
    set sinks {}
    set diodes {}
    foreach iterm $loads {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        lappend diodes $iterm
      } else {
        lappend sinks $iterm
      }
    }
    # sinks from west to east; the eastern half moves
    set sinks [lsort -command {apply {{a b} {
      expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
    }}} $sinks]
    set moving [lrange $sinks [expr {([llength $sinks] + 1) / 2}] end]
    foreach diode $diodes {
      lassign [$diode getAvgXY] - x y
      set nearest ""
      set distance inf
      foreach sink $sinks {
        lassign [$sink getAvgXY] - sink_x sink_y
        set d [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$d < $distance} {
          set distance $d
          set nearest $sink
        }
      }
      if {$nearest in $moving} {
        lappend moving $diode
      }
    }
    set name [$inst getName]_split
    set twin [odb::dbInst_create $block $master $name]
    lassign [$inst getLocation] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    set output [odb::dbNet_create $block [$net getName]_split]
    $output setSigType CLOCK
    [$twin findITerm X] connect $output
    foreach iterm $moving {
      $iterm disconnect
      $iterm connect $output
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach part [list $net $output] {
      set count [expr {[llength [$part getITerms]] - 1}]
      if {$count > $limit} {
        error "clock fanout: [$part getName] still has $count loads after the split"
      }
    }
    puts "clock fanout: [$net getName] had [llength $loads] loads, $name takes [llength $moving]"
    lappend twins $name
  }
  return $twins
}
