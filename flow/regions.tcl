# logic regions
# The strips, the band and the two halves of the channel between the columns are bounded by the macros' edges. Each
# region is a name and a box in database units
proc logic_regions {} {
  set block [ord::get_db_block]
  set edges {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {u_(r|c0|c1|s)\\?\.u_macro$} [$inst getName] -> role]} {
      dict lappend edges $role [$inst getBBox]
    }
  }
  set core [$block getCoreArea]
  set column_a [lindex [dict get $edges r] 0]
  set column_b [lindex [dict get $edges r] 1]
  if {[$column_a xMin] > [$column_b xMin]} {
    lassign [list $column_b $column_a] column_a column_b
  }
  set channel_west [$column_a xMax]
  set channel_east [$column_b xMin]
  set north [[lindex [dict get $edges r] 0] yMax]
  set upper [[lindex [dict get $edges c0] 0] yMin]
  set lower [[lindex [dict get $edges c1] 0] yMax]
  set south [[lindex [dict get $edges s] 0] yMin]
  return [list \
    "north strip" [list [$core xMin] $north [$core xMax] [$core yMax]] \
    "upper channel" [list $channel_west $upper $channel_east $north] \
    "central band" [list [$core xMin] $lower [$core xMax] $upper] \
    "lower channel" [list $channel_west $south $channel_east $lower] \
    "south strip" [list [$core xMin] [$core yMin] [$core xMax] $south]]
}
