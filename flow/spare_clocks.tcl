# Spare flip-flops' clocks, sourced by flow/eco.tcl in its first round.
# The tree builder hangs a sink that stands alone near a branch point on that branch's net: 17 of the 66 spare
# flip-flops of run 020 sat on a net of the tree's fifth level, which also feeds leaf buffers up to 500 um apart,
# and spare_30_flop/CLK, at the far end of one, had 151.92 ps of slew at typical against sign-off's 150. A metal
# change that uses such a flop would also get a clock unlike its neighbours', which come through a leaf buffer.
# Moving these flops to the nearest leaf net was tried on run 020's routed database: the spare clusters stand where
# registers are few, and the nearest leaf's registers lay 59 to 575 um away, which would lengthen the nets. So each
# spare flip-flop whose clock net also feeds buffers gets a leaf buffer of its own, of the tree's leaf size, at its
# clock pin; the buffer's short net has the leaf's slew, and the flop's clock passes as many buffers as its
# neighbours'. The round that follows legalizes the buffer and routes both nets again.
# Returns a list of {flop branch-net buffer}.

proc is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match *lgcp* [$master getName]]}]
}

proc spare_flop_leaf_buffers {buffer_cell} {
  set block [ord::get_db_block]
  set added {}
  foreach inst [$block getInsts] {
    if {![string match spare_*_flop [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    set driver [$net getFirstOutput]
    set branch 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      if {![is_register $iterm] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        set branch 1
      }
    }
    if {!$branch} continue
    set pin [get_pins [$inst getName]/CLK]
    lassign [$clock getAvgXY] - x y
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pin -buffer_name clkbuf_spare \
                  -net_name clknet_spare -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    [$clock getNet] setSigType CLOCK
    set name [[[$clock getNet] getFirstOutput] getInst]
    puts "spare clocks: [$inst getName] on [$net getName] gets leaf buffer [$name getName]"
    lappend added [list [$inst getName] [$net getName] [$name getName]]
  }
  return $added
}
