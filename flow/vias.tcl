# via2 as wide as the metal2 wire
# The kit's Via2 cells stand 5 nm out of a 0.20 um Metal2 wire on each side. Next to a wrong-way segment the router
# moved a wire 5 nm off its track to clear that overhang, and M2.b then measured 0.2099 um across the wire (run 006),
# which the router's own check cannot see inside one shape. The tech LEF allows 0.005 um of enclosure across the cut
set tech [ord::get_db_tech]
set via2 [[ord::get_db_block] findVia Via2_YX_w200]
if {$via2 eq "NULL"} {
  set via2 [odb::dbVia_create [ord::get_db_block] Via2_YX_w200]
  odb::dbBox_create $via2 [$tech findLayer Metal2] -100 -145 100 145
  odb::dbBox_create $via2 [$tech findLayer Via2] -95 -95 95 95
  odb::dbBox_create $via2 [$tech findLayer Metal3] -145 -100 145 100
}
drt::detailed_route_set_default_via Via2_YX_w200
