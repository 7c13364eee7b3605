set_thread_count $::env(THREADS)
read_db $::env(EXTRACT_DB)

# cuts and corners
# The kit's extraction rules are nominal and leave the cut resistances out. The cuts get the kit's resistances, and
# each corner's SPEF the capacitance spread of 12% that sign-off applies, up at slow and down at fast
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(EXTRACT_SPEF)_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $::env(EXTRACT_SPEF)_fast.spef
# and, last, a slow SPEF with 2% more capacitance, on which the ECO lists the pins near their slew and capacitance
# limits. Written between the two corners, it moved the fast corner's SPEF (fast setup at the ECO's start 1.862 ns
# in run 015, 1.867 in run 016), and with it the ECO's hold repair
adjust_rc -cc_factor [expr {1.12 * 1.02 / 0.88}] -gndc_factor [expr {1.12 * 1.02 / 0.88}]
write_spef $::env(EXTRACT_SPEF)_slow_margin.spef
