set views $::env(VIEWS_DIR)
set top $::env(TOP)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)
file mkdir $views

read_db $::env(VIEW_DB)

# abstract, netlists and layout
# fill cells hold no devices, so both netlists leave them out
if {$corner eq ""} {
  set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_verilog -remove_cells $fill_cells $views/$top.v
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $views/${top}_pg.v
  file copy -force $::env(VIEW_GDS) $views/$top.gds
  exit
}

# each timing view is written in a session of its own, since with two corners loaded the fast model would take the
# slow corner's clock-to-output delays
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
set name ${top}_$::env(VIEW_CORNER_NAME)

# parasitics
# the kit's rules are nominal only, so the slow and fast views take sign-off's spread of 12% in capacitance, written
# into every value with the unit left at 1 PF. The second session of a corner reads the parasitics that the first wrote
set spef $views/$name.spef
set edge $::env(VIEW_INPUT_EDGE)
if {$edge eq "ideal"} {
  set capacitance_scale [dict get {slow 1.12 fast 0.88} $corner]
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef.nominal
  exec python3 flow/scale_spef.py $spef.nominal $spef $capacitance_scale >@ stdout
  file delete $spef.nominal
}
read_spef $spef

# constraints
# write_timing_model would count the clock ports' driving cell into every arc, and it adds the load axis of its output
# tables to arrivals that already carry the constraints' port load, so the clock ports are read undriven and the
# outputs unloaded. The model's setup and hold are single values, while the edge at a data input moves them: from an
# ideal edge to that of the port budgets' driver, the hold at the ld_data inputs fell by up to 93 ps at slow (run
# 010), whose edge reaches the port registers through a long wire. So each corner's model is written twice, with the
# data inputs undriven (ideal) and driven as in the constraints (driven), and the two are bounded into one below
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  if {$::env(VIEW_INPUT_EDGE) eq "ideal"} return
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports [lmap port [lindex $args end] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
  }]
  if {[llength $ports]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
proc set_load {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# timing model
# write_timing_model indexes each output table by the driver's whole load, while a reader indexes it by the load
# outside the block, so the tables are shifted by the capacitance of the block's own wire to each output pin. The
# driven session then bounds the two models into the corner's view: at each input the larger setup and the larger
# hold of the two, which holds for any driver with an edge between the ideal one and that of the port budgets' driver
set model $views/$name.lib
write_timing_model -library_name $name -cell_name $top $model.$edge
if {$edge eq "ideal"} exit
set wires [open $model.wires w]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [get_nets [[$bterm getNet] getName]]
  puts $wires "[$bterm getName] [sta::capacitance_sta_ui [$net wire_capacitance [sta::cmd_scene] max]]"
}
close $wires
exec python3 flow/shift_model.py $model.driven $model.wires $model --bound $model.ideal \
  --title "written by flow/views.tcl (make views) with write_timing_model, mode func, $::env(VIEW_CORNER_NAME)" >@ stdout
file delete $model.driven $model.ideal $model.wires
