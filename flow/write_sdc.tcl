set views $::env(VIEWS_DIR)
set top $::env(TOP)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER_NAME)
set source constraints/$mode.sdc
set_thread_count $::env(THREADS)

read_db $::env(VIEW_DB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $views/${top}_$corner.spef
set ::clock_tree_built 1
read_sdc $source

set target $views/${top}_${mode}_$corner.sdc
write_sdc -no_timestamp -digits 4 $target.raw

proc file_lines {path} {
  set input [open $path]
  set lines [split [read $input] \n]
  close $input
  return $lines
}

# top-level commands of an SDC file and of the constraint files it sources, each with the comment block above it
proc source_commands {path} {
  set found {}
  set block {}
  set command ""
  set after_command 0
  foreach line [file_lines $path] {
    if {$command ne ""} {
      append command \n $line
    } elseif {[string trim $line] eq ""} {
      set block {}
      continue
    } elseif {[string index [string trim $line] 0] eq "#"} {
      if {$after_command} {
        set block {}
        set after_command 0
      }
      lappend block [string trim $line]
      continue
    } else {
      set command $line
    }
    if {![info complete $command]} continue
    if {[regexp {^source\s.*?(\w+\.sdc)} $command -> name]} {
      lappend found {*}[source_commands [file join [file dirname $path] $name]]
    } else {
      lappend found [list $command $block]
    }
    set command ""
    set after_command 1
  }
  return $found
}

# objects named in a command, as kind:name
proc objects {text} {
  set names {}
  foreach {match kind list} [regexp -all -inline {get_(ports|pins|cells|clocks|nets)\s+(\{[^\}]*\}|[^\s\]]+)} $text] {
    foreach name [string trim $list "{}"] {
      lappend names $kind:$name
    }
  }
  return [lsort -unique $names]
}

# keys that match an exception or case analysis of the source to the same command as write_sdc gives it
proc exception_keys {text} {
  set text [string map [list \\\n " "] $text]
  set words [regexp -all -inline {\S+} $text]
  set command [lindex $words 0]
  if {$command eq "group_path"} {
    regexp {\-name\s+(\S+)} $text -> name
    return [list "group_path $name"]
  }
  if {$command eq "set_case_analysis"} {
    set keys {}
    foreach object [objects $text] {
      lappend keys "set_case_analysis [lindex $words 1] $object"
    }
    return $keys
  }
  set key [list $command [lsort [lsearch -all -inline -regexp $words {^-(setup|hold|rise|fall)$}]]]
  foreach part [lrange [split [regsub -all {\s-(from|through|to)\s} $text "\x01\\1 "] \x01] 1 end] {
    lappend key [lindex [split $part " "] 0] [objects $part]
  }
  return [list $key]
}

set reasons {}
foreach entry [source_commands $source] {
  lassign $entry command block
  if {![regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|group_path|set_case_analysis)\s} $command]} continue
  foreach key [exception_keys $command] {
    if {![dict exists $reasons $key]} {
      dict set reasons $key $block
    }
  }
}

# port delays with a reference pin, as times from the clock edge at the port
proc resolve {command} {
  set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\]((?: -\w+)*) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$}
  if {![regexp $pattern $command -> name delay clock flags pin port]} {
    error "unread port delay: $command"
  }
  set sides [lsearch -all -inline -regexp $flags {^-(min|max)$}]
  set flags [lsearch -all -inline -not -regexp $flags {^-(min|max)$}]
  if {![llength $sides]} {
    set sides {-max -min}
  }
  set lines {}
  foreach side $sides {
    set arrival [get_property [get_pins $pin] arrival_[string range $side 1 end]_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      error "no clock arrival at reference pin $pin"
    }
    set sign [expr {$name eq "set_input_delay" ? 1 : -1}]
    set value [format %.4f [expr {$delay + $sign * $arrival}]]
    lappend lines "$name $value -clock \[get_clocks {$clock}\][join [concat {""} $flags] " "] $side -add_delay $port"
    dict set ::references $clock "$pin, late [format %.4f [get_property [get_pins $pin] arrival_max_rise]] ns,\
      early [format %.4f [get_property [get_pins $pin] arrival_min_rise]] ns"
  }
  return $lines
}

# standalone file
set written {}
set command ""
foreach line [file_lines $target.raw] {
  append command $line
  if {[string index $line end] eq "\\"} {
    append command \n
    continue
  }
  lappend written $command
  set command ""
}
set references {}
set body {}
set note_index -1
set last_reason {}
foreach command $written {
  if {[regexp {^#+$} $command] || $command eq "# Created by write_sdc" || $command eq ""} continue
  if {[regexp {^# (.*)$} $command -> title]} {
    lappend body "" "# [string tolower $title]"
    set last_reason {}
    continue
  }
  if {[regexp {^set_(input|output)_delay .*-reference_pin} $command]} {
    if {$note_index < 0} {
      lappend body "" "# port delays" \
        "# Each delay counts from the clock edge at the port. The budgets of the project count from the mean clock" \
        "# arrival at the registers, so each delay holds the arrival at a reference register, late at -max and early" \
        "# at -min, added for an input and subtracted for an output."
      set note_index [llength $body]
    }
    lappend body {*}[resolve $command]
    set last_reason {}
    continue
  }

  # a reason stands above the run of exceptions that it covers
  if {[regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|group_path|set_case_analysis)\s} $command]} {
    set key [lindex [exception_keys $command] 0]
    if {![dict exists $reasons $key] || ![llength [dict get $reasons $key]]} {
      error "no reason in $source for: [lindex [split $command \n] 0]"
    }
    if {[dict get $reasons $key] ne $last_reason} {
      lappend body {*}[dict get $reasons $key]
      set last_reason [dict get $reasons $key]
    }
  } else {
    set last_reason {}
  }
  lappend body $command
}

dict for {clock reference} $references {
  set body [linsert $body $note_index "# $clock reference $reference"]
  incr note_index
}

set output [open $target w]
puts $output "# written by flow/write_sdc.tcl (make views) from $source and the routed block at $corner"
puts $output [join $body \n]
close $output
file delete $target.raw
