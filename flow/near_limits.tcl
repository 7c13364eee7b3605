# Slew and capacitance misses at the slow corner on an extraction whose capacitances are 2% over the corner's, in a
# session of its own: the ECO (flow/eco.tcl) takes the pins listed as near their limits and repairs them
read_liberty $::env(CELL_LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
read_db $::env(NEAR_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $::env(NEAR_SPEF)
report_check_types -max_slew -max_capacitance -violators > $::env(NEAR_REPORT)
