yosys -import

set build $::env(BUILD_DIR)
set reports $build/reports
set top $::env(TOP)
set cell_lib $::env(CELL_LIB_SLOW)
set sram_lib $::env(SRAM_LIB_SLOW)
file mkdir $reports

# elaboration
read_liberty -lib -overwrite $cell_lib
read_liberty -lib -overwrite $sram_lib
read_slang --top $top --keep-hierarchy {*}$::env(RTL_FILES)
hierarchy -check -top $top
setattr -set keep 1 t:sg13g2_slgcp_1 t:sg13g2_tiehi t:sg13g2_tielo t:RM_IHPSG13_*

# generic synthesis
# the 23x23 products and 23-bit accumulators need Booth multipliers and Kogge-Stone carry chains to fit a cycle
synth -top $top -booth -noabc -extra-map +/choices/kogge-stone.v
chformal -remove

# registers are named inside their own unit, before flattening, so that they keep the unit's path as a prefix
yosys rename -wire -move-to-cell -suffix _reg {t:$_*DFF*}

# unit sizes
design -save generic
dfflibmap -liberty $cell_lib
abc -liberty $cell_lib
opt_clean
tee -q -o $reports/synth_hierarchy.txt stat -liberty $cell_lib -liberty $sram_lib
design -load generic

# the hierarchy table names each instance of the top as MODULE$TOP.INSTANCE and counts it with its submodules
set unit_line [format {^ +(\d+) +\S+ ([^ $]+)\$%s\.(\S+)$} $top]
set top_line [format {^ +(\d+) +\S+ %s$} $top]
set table [open $reports/synth_units.txt w]
puts $table [format "%-28s %-18s %8s" instance module cells]
set stat [open $reports/synth_hierarchy.txt]
set in_hierarchy 0
foreach line [split [read $stat] "\n"] {
  if {[string match "*design hierarchy*" $line]} { set in_hierarchy 1 }
  if {!$in_hierarchy} continue
  if {[regexp $unit_line $line -> cells module instance]} {
    puts $table [format "%-28s %-18s %8d" $instance $module $cells]
  } elseif {[regexp $top_line $line -> cells]} {
    set total [format "%-28s %-18s %8d" total $top $cells]
  }
}
close $stat
puts $table $total
close $table

# flat netlist
setattr -set synchronizer_stage 1 {sce_sync*/t:$_*DFF*}
setattr -set synchronizer_stage 1 {sce_reset_sync*/t:$_*DFF*}
flatten

# only dead logic is removed after flattening, since opt_merge would fold registers that the RTL duplicates on purpose
# (each lane's copy of the broadcast sample) into one
opt_clean -purge

# synchronizer stages stay plain flip-flops at scan replacement, so their names go to the floorplan
set stages [open $build/synchronizers.txt w]
foreach cell [tee -q -s result.string select -list a:synchronizer_stage] {
  puts $stages [string range $cell [string length $top/] end]
}
close $stages

# flip-flops
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate*}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt_clean
setundef -zero

# logic mapping
set constraints $build/abc.constr
set constr [open $constraints w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 0.006"
close $constr
abc -D $::env(ABC_DELAY_PS) -constr $constraints -liberty $cell_lib {*}$dont_use_args
splitnets
opt_clean -purge

# ties and pass-through buffers
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# reports
tee -q -o $reports/synth_check.txt check
tee -q -o $reports/synth_stat.txt stat -liberty $cell_lib -liberty $sram_lib
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $build/synth.v
