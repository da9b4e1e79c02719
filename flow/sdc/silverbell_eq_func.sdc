# clocks
create_clock -name core_clk -period 7.5 [get_ports core_clk]
create_clock -name fabric_clk -period 15.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mission mode, so the scan muxes and the clock gates' test enables are held off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports -filter "direction == input" {s_axis_* m_axis_* ahb_* fabric_rst_n}]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports -filter "direction == output" m_axis_*]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# sample stream
set sample_in [get_ports -filter "direction == input" s_axis_*]
set sample_out [get_ports -filter "direction == output" s_axis_*]
set_input_delay {*}$core_outside -max 3.0 $sample_in
set_input_delay {*}$core_outside -min 0.0 $sample_in
set_output_delay {*}$core_outside -max 3.0 $sample_out
set_output_delay {*}$core_outside -min 0.0 $sample_out

# decision stream
set decision_in [get_ports -filter "direction == input" m_axis_*]
set decision_out [get_ports -filter "direction == output" m_axis_*]
set_input_delay {*}$core_outside -max 3.75 $decision_in
set_input_delay {*}$core_outside -min 0.0 $decision_in
set_output_delay {*}$core_outside -max 3.75 $decision_out
set_output_delay {*}$core_outside -min 0.0 $decision_out

# ahb-lite, and the fabric reset that the chip's controller releases on fabric_clk
set fabric_in [get_ports -filter "direction == input" {ahb_* fabric_rst_n}]
set fabric_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_outside -max 6.75 $fabric_in
set_input_delay {*}$fabric_outside -min 0.0 $fabric_in
set_output_delay {*}$fabric_outside -max 6.75 $fabric_out
set_output_delay {*}$fabric_outside -min 0.0 $fabric_out

# scan data only moves in shift, so here each scan port is bounded by one core period instead of a budget,
# and its zero delay only gives the timer a start or end point
set scan_data_in [get_ports scan_in*]
set scan_data_out [get_ports scan_out*]
set_input_delay {*}$core_outside 0.0 $scan_data_in
set_output_delay {*}$core_outside 0.0 $scan_data_out
set_max_delay 7.5 -ignore_clock_latency -from $scan_data_in
# the same bound on the scan outputs
set_max_delay 7.5 -ignore_clock_latency -to $scan_data_out
# no hold requirement on scan inputs in mission mode
set_false_path -hold -from $scan_data_in
# no hold requirement on scan outputs either
set_false_path -hold -to $scan_data_out

# core_rst_n is asynchronous to core_clk and only feeds the two-flop reset synchronizer, so its delay is
# bounded to one core period below, and the input delay only gives the timer a start point
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
# one core period from the pin to the synchronizer, whatever the clock's latency
set_max_delay 7.5 -ignore_clock_latency -from [get_ports core_rst_n]
# the synchronizer resolves any arrival time, so there is no hold requirement on the raw reset
set_false_path -hold -from [get_ports core_rst_n]

# core_clk and fabric_clk are asynchronous and every crossing passes a two-flop synchronizer or data held
# under a handshake, so each direction is bounded by the core period instead of being cut by clock groups
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# fabric to core, bounded like the opposite direction
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# a crossing has no hold relation between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# fabric to core, no hold relation either
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
