# late arrival of the rising clock edge at a pin and its slew, in ns, at one corner, or nothing where no clock
# reaches the pin
proc clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock] && $scene eq $corner} {
      set slew [$vertex slew_scenes_string rise [sta::find_scene $corner] max 0 4]
      set found [list $clock [sta::time_sta_ui [$path arrival]] $slew]
      break
    }
  }
  $paths finish
  return $found
}

# the clock pins of the registers on the paths of the clk interfaces' ports, which the port budgets count from, and
# with scan set those of the scan chains' first and last registers too, which sign-off's port skew also counts
proc port_registers {{scan 0}} {
  set inputs [get_ports -quiet {sf_* ld_* st_ready sc_ready}]
  set outputs [get_ports -quiet {sf_ready ld_ready st_data* st_valid st_last sc_data* sc_valid sc_last}]
  if {$scan} {
    lappend inputs {*}[get_ports -quiet scan_in*]
    lappend outputs {*}[get_ports -quiet scan_out*]
  }
  set pins {}
  foreach cell [concat [get_fanout -from $inputs -flat -only_cells -endpoints_only] \
                  [get_fanin -to $outputs -flat -only_cells -startpoints_only]] {
    set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
    if {[llength $pin] == 1} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  return [dict values $pins]
}

proc arrival_summary {values} {
  set count [llength $values]
  return [list $count [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / $count}] [tcl::mathfunc::max {*}$values]]
}

# insertion delay and skew at the registers, the registers on port paths and the macro clock pins
proc report_clock_arrivals {file corners} {
  sta::worst_slack_cmd max
  set macros {}
  foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    lappend macros [get_full_name $cell]
  }

  # registers on port paths
  set inputs {}
  set outputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk ring_clk scan_en scan_mode}} {
      lappend inputs $port
    }
  }
  foreach port [all_outputs] {
    lappend outputs $port
  }
  set port_cells {}
  foreach cell [get_fanout -from $inputs -flat -only_cells -endpoints_only] {
    dict set port_cells [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to $outputs -flat -only_cells -startpoints_only] {
    dict set port_cells [get_full_name $cell] 1
  }

  set report [open $file w]
  puts $report "late arrival of the rising edge at the clock pins"
  puts $report ""
  puts $report [format "%-6s %-9s %-15s %6s %8s %8s %8s %8s %8s" corner clock sinks count min_ns mean_ns max_ns skew_ns slew_ns]
  set means {}
  foreach corner $corners {
    array unset arrivals
    array unset slews
    foreach pin [sta::all_registers -clock_pins] {
      set found [clock_arrival $pin $corner]
      if {$found eq ""} continue
      lassign $found clock time slew
      set cell [get_full_name [$pin instance]]
      if {$cell in $macros} {
        set kinds macros
        dict set macro_arrivals $corner $cell $time
      } elseif {[dict exists $port_cells $cell]} {
        set kinds {registers port_registers}
      } else {
        set kinds registers
      }
      foreach kind $kinds {
        lappend arrivals($clock,$kind) $time
        lappend slews($clock,$kind) $slew
      }
    }
    foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
      foreach kind {registers port_registers macros} {
        if {![info exists arrivals($clock,$kind)]} continue
        lassign [arrival_summary $arrivals($clock,$kind)] count low mean high
        dict set means $corner $clock $kind [list $low $mean $high]
        puts $report [format "%-6s %-9s %-15s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $corner $clock $kind $count $low $mean $high \
          [expr {$high - $low}] [tcl::mathfunc::max {*}$slews($clock,$kind)]]
      }
    }
  }

  # port registers against the mean of all registers of their clock
  puts $report ""
  puts $report [format "%-6s %-9s %22s %22s" corner clock earliest_from_mean_ns latest_from_mean_ns]
  dict for {corner clocks} $means {
    dict for {clock kinds} $clocks {
      if {![dict exists $kinds port_registers]} continue
      set mean [lindex [dict get $kinds registers] 1]
      lassign [dict get $kinds port_registers] low - high
      puts $report [format "%-6s %-9s %22.3f %22.3f" $corner $clock [expr {$low - $mean}] [expr {$high - $mean}]]
    }
  }

  # macro clock advance, against the mean register arrival and against the earliest register
  puts $report ""
  puts $report [format "%-6s %-24s %10s %16s %18s" corner macro arrival_ns advance_mean_ns advance_earliest_ns]
  foreach corner $corners {
    if {![dict exists $means $corner clk macros]} continue
    lassign [dict get $means $corner clk registers] register_low register_mean
    foreach cell [lsort $macros] {
      set time [dict get $macro_arrivals $corner $cell]
      puts $report [format "%-6s %-24s %10.3f %16.3f %18.3f" $corner [string map {.u_macro ""} $cell] $time \
        [expr {$register_mean - $time}] [expr {$register_low - $time}]]
    }
  }
  close $report
}
