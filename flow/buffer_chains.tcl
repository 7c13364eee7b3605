# Removal of rebuffer chains, sourced by flow/eco.tcl ahead of its setup repair.
# Setup repair can leave a chain of rebuffer cells, each driving only the next, on a path that it then fails to
# repair: seven sg13g2_buf_1 in series, 0.75 ns, from u_select.prior_sum to replace_q after the clock tree (run 014).
# A rebuffer cell is in a chain when its output drives one cell pin and no port, and that load or the cell's own
# driver is another rebuffer cell. The chains' cells are removed and the merged nets lose their wires, so that the
# incremental global router and the detailed router route them again. remove_buffers is given the names only when
# there are some: with no argument it removes every buffer of the design, the clock tree's too.
# Returns the number of cells removed.
proc remove_buffer_chains {} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]] || [$inst isDoNotTouch]} continue
    set output [$inst findITerm X]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL"} continue
    set output_net [$output getNet]
    set input_net [$input getNet]
    if {$output_net eq "NULL" || $input_net eq "NULL"} continue
    if {[llength [$output_net getITerms]] != 2 || [llength [$output_net getBTerms]]} continue
    set load [lindex [lsearch -inline -all -not [$output_net getITerms] $output] 0]
    set driver [$input_net getFirstOutput]
    if {[string match rebuffer* [[$load getInst] getName]]
        || ($driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]])} {
      lappend chained [$inst getName]
    }
  }
  if {![llength $chained]} {
    return 0
  }
  # the chains' first drivers, whose nets take the merged loads
  set drivers {}
  foreach name $chained {
    set driver [[[$block findInst $name] findITerm A] getNet]
    set driver [$driver getFirstOutput]
    if {$driver ne "NULL" && ![string match rebuffer* [[$driver getInst] getName]]} {
      lappend drivers $driver
    }
  }
  remove_buffers {*}$chained
  foreach name $chained {
    if {[$block findInst $name] ne "NULL"} {
      error "buffer chains: $name was not removed"
    }
  }
  foreach driver $drivers {
    set net [$driver getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [llength $chained]
}
