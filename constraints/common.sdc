# environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# until the tree is built, clock pins see the slew that the tree is built for, not that of the unbuffered clock nets
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_transition 0.15 [all_clocks]
}

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
proc port_budget {clock fraction ports} {
  set reference [at_mean_arrival $clock]
  set budget [expr {$fraction * [get_property [get_clocks $clock] period]}]
  set inputs {}
  set outputs {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $budget $inputs
    set_input_delay {*}$reference -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $budget $outputs
    set_output_delay {*}$reference -min 0.0 $outputs
  }
}

# reset inputs
# the zero input delay only gives each reset a launching clock, without which its paths count as unconstrained
set_input_delay {*}[at_mean_arrival clk] 0.0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival ring_clk] 0.0 [get_ports ring_rst_n]

# rst_n and ring_rst_n are asynchronous and enter through the reset synchronizers (in shift mode through their bypass
# to the registers' resets), so their paths are bounded in delay and have no hold check
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock crossings
# clk and ring_clk are asynchronous and every crossing passes a synchronizer, so a crossing is bounded to one clk
# period and has no hold check
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# path groups
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set clock_gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && name !~ A_BIST* && name != A_DLY && name != A_CLK"]

# the stall register reaches every clock gate enable, macro enable and hold multiplexer within a cycle, so every path
# that it starts is reported apart
group_path -name stall -from [get_cells u_out.stall_reg]

# every clock gate's enable check, from the stall and from the load enables of the register groups
group_path -name clock_gating -to [get_pins -of_objects $clock_gates -filter "name == GATE"]

# the window, the sample and the block flags are broadcast to every lane, so the paths into the lanes' input registers
# are reported apart
group_path -name broadcast -to [get_pins -of_objects [get_cells -regexp {u_lane.*\.(sample|tap|first|last)_q.*}] -filter "name == D"]

# the macros' pin edges lie far from much of their logic, so the paths into the macros are reported apart
group_path -name macro_pins -to $macro_inputs
