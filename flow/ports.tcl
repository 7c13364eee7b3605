# ports by interface, each bus in bit order next to the logic that serves it
# ld_ and st_ stand over the middle channel, where the DMA is placed, sf_ and ring_ at the west end of the central
# band, sc_ at its east end, and clk, rst_n and the scan ports at the foot of the middle channel. Metal2 pins sit on
# every second vertical track and Metal3 pins on every second horizontal one
proc pin_names {block patterns} {
  set names {}
  foreach pattern $patterns {
    set matches {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        lappend matches $name
      }
    }
    if {![llength $matches]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matches]
  }
  return $names
}

proc place_row {names edge layer centre pitch} {
  set die [[ord::get_db_block] getDieArea]
  set first [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
      south { set location [list $along [ord::dbu_to_microns [$die yMin]]] }
      west { set location [list [ord::dbu_to_microns [$die xMin]] $along] }
      east { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
    }
    set size [expr {$edge in {north south} ? {0.2 0.72} : {0.72 0.2}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc place_ports {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set channel_west [$core xMin]
  set channel_east [$core xMax]
  set band_low [$core yMin]
  set band_high [$core yMax]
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
  }

  # on the track grid
  set column 0.48
  set track 0.42
  set channel [expr {round(($channel_west + $channel_east) / 2.0 / [ord::microns_to_dbu $column]) * $column}]
  set band [expr {round(($band_low + $band_high) / 2.0 / [ord::microns_to_dbu $track]) * $track}]
  set column_pitch [expr {2 * $column}]
  set row_pitch [expr {2 * $track}]

  # north: load bus west of the channel's centre line, store bus east of it
  set load [pin_names $block {ld_data* ld_valid ld_last ld_ready}]
  set store [pin_names $block {st_data* st_valid st_last st_ready}]
  set gap [expr {8 * $column}]
  place_row $load north Metal2 [expr {$channel - $gap / 2 - [llength $load] * $column_pitch / 2}] $column_pitch
  place_row $store north Metal2 [expr {$channel + $gap / 2 + [llength $store] * $column_pitch / 2}] $column_pitch

  # west and east: within the band's height, around its centre line
  place_row [pin_names $block {sf_data* sf_valid sf_last sf_ready ring_clk ring_rst_n ring_in* ring_out*}] west Metal3 $band $row_pitch
  place_row [pin_names $block {sc_data* sc_valid sc_last sc_ready}] east Metal3 $band $row_pitch

  # south: clk on the channel's centre line, rst_n beside it, scan inputs west and outputs east
  place_row clk south Metal2 $channel $column_pitch
  place_row rst_n south Metal2 [expr {$channel + 4 * $column}] $column_pitch
  set scan_inputs [pin_names $block {scan_en scan_mode scan_in*}]
  set scan_outputs [pin_names $block {scan_out*}]
  place_row $scan_inputs south Metal2 [expr {$channel - 8 * $column - [llength $scan_inputs] * $column_pitch / 2}] $column_pitch
  place_row $scan_outputs south Metal2 [expr {$channel + 8 * $column + [llength $scan_outputs] * $column_pitch / 2}] $column_pitch

  # every port placed
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
      error "port [$bterm getName] has no rule in ports.tcl"
    }
  }
}
