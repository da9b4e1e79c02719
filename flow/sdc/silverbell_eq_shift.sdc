# clocks, both from the tester at the shift rate and in phase, so chain 7 can cross into the core domain
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]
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

# shift, with the chains selected, the clock gates open and the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports -filter "direction == input" scan_*]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# scan chains, chain 7 starting among the fabric registers
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_fabric_in [get_ports {scan_in[7]}]
set_input_delay {*}$core_outside -max 16.0 $scan_core_in
set_input_delay {*}$core_outside -min 0.0 $scan_core_in
set_input_delay {*}$fabric_outside -max 16.0 $scan_fabric_in
set_input_delay {*}$fabric_outside -min 0.0 $scan_fabric_in
set_output_delay {*}$core_outside -max 16.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# functional ports hold still while the chains shift, so each is bounded by one shift period instead of a
# budget, and its zero delay only gives the timer a start or end point
set functional_in [get_ports -filter "direction == input" {s_axis_* m_axis_* ahb_* fabric_rst_n}]
set functional_out [get_ports -filter "direction == output" {s_axis_* m_axis_* ahb_*}]
set_input_delay {*}$core_outside 0.0 $functional_in
set_output_delay {*}$core_outside 0.0 $functional_out
set_max_delay 40.0 -ignore_clock_latency -from $functional_in
# the same bound on the functional outputs
set_max_delay 40.0 -ignore_clock_latency -to $functional_out
# no hold requirement on functional inputs while shifting
set_false_path -hold -from $functional_in
# no hold requirement on functional outputs either
set_false_path -hold -to $functional_out

# core_rst_n reaches the core's reset pins through the bypass here, but the tester does not time it to
# core_clk, so it keeps a bound as an asynchronous input and the input delay only gives a start point
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
# one shift period from the pin to the reset pins
set_max_delay 40.0 -ignore_clock_latency -from [get_ports core_rst_n]
# no hold requirement on the raw reset, as in the mission mode
set_false_path -hold -from [get_ports core_rst_n]

# While scan_en is high every scan flop takes its scan input, so the functional crossings from fabric_clk
# into core_clk (the synchronizers' first stages and the settings registers that the synchronized request
# loads) capture nothing that is used. The fabric tree reaches its registers 1 to 2 ns before the core
# tree, which a hold check of those D pins counts against the in-phase tester clocks. The chains' own
# crossing enters scan inputs through the lockup latch of chain 7 and keeps its hold check.
set shift_crossing_d [get_pins {*_sync.first_stage*/D settings_enable*/D settings_noise_floor*/D settings_reliability_shift*/D}]
set_false_path -hold -from [get_clocks fabric_clk] -to $shift_crossing_d
