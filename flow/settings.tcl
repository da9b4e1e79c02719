# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# corners
set cell_libs [dict create \
  slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  typical $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
# the kit characterises its SRAMs at -55 C for the fast corner, not at -40 C
set sram_lib_corners [dict create slow slow_1p08V_125C fast fast_1p32V_m55C typical typ_1p20V_25C]
# sign-off extracts the slow corner with maximum and the fast corner with minimum capacitance, 12% off
# the nominal rules that the flow estimates and extracts with. On run P's routed repair the nominal
# parasitics read -0.057 ns at slow and the scaled ones -0.335 ns, sign-off's own figure
set rc_scale [dict create slow 1.12 typical 1.0 fast 0.88]

# constraints
set sdc_func flow/sdc/silverbell_eq_func.sdc
set sdc_shift flow/sdc/silverbell_eq_shift.sdc
set sdc_flow $sdc_func

# synthesis
set abc_delay_ps 7500
set abc_driver sg13g2_buf_4
set abc_load_ff 6
# registers kept apart from their equals, by the flat wire that they drive: each lane's copy of the
# point energies, so that every lane's metric selection reads registers in its own columns
set keep_registers {u_trellis.u_control.point_energy}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
# antenna diodes beside the SRAMs' pins (macro_diodes.tcl): an SRAM input's diode or tie cell stands
# within this margin beyond the halo from its pin, as the tie cells do, and a gate that an SRAM output
# drives has its diode within the distance of its pin (Manhattan distances, um)
set macro_diode sg13g2_antennanp
set macro_diode_margin 20
set gate_diode_distance 15

# floorplan
set site CoreSite
# the core frozen at RTL freeze: on the die of 2309.76 x 1776.60 um, run M's routed cells and macros
# (2,115,678 um2) fill 52.7% of its core (make outline)
set core_width 2289.60
set core_height 1753.92
set core_margin 10.08
set outline_aspect 1.3
# the share of the core that the routed cells and macros fill in the frozen outline
set outline_frozen_pct 53
# the outline is sized from synthesis only when this is set, as it was until RTL freeze (53)
set target_utilization_pct ""
# scan, clock tree and repair, added to the synthesized cell area before sizing the core
set growth_allowance_pct 30
set keepout_size 180
set macro_halo 20
# the input buffer's logic (about 51,000 um2 with its read registers at synthesis, a fifth more after
# repair and the tree) fits in the channel's rows at density 0.5: with a channel of 100 um it spilled
# south of SRAM B, and 206 nets crossed the SRAM (run I2)
set input_channel 240
set survivor_channel 80
set pair_gap 40
set keepout_gap 20
# sides of the input pair beyond which no cell is placed. With both sides blocked (run S) the cells
# crowded the area south of the survivor column, whose nets to the column's channels routed far
# longer than placed (-3.32 ns on the first detailed route). With the north side alone (run R2) the
# estimator keeps the south-west corner, and setup read -0.09 ns placed, +0.14 ns after the tree and
# -0.26 ns on the global routes, with 185 nets across input B
set input_pair_blocked_sides {north}

# pins
set pin_layer_side Metal3
set pin_layer_south Metal2

# scan
set scan_chains 8
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_exempt_cells {sg13g2_slgcp_1}
set scan_lockup_cell sg13g2_dllrq_1
set scan_output_buffer sg13g2_buf_2
set scan_balance_pct 2
set scan_main_clock core_clk
set scan_lockup_clock fabric_clk
set scan_no_end_pattern {*sync*first_stage*}
# cells that may stand in a scan path or a clock path, and whether they invert
set scan_path_cells {sg13g2_buf_* 0 sg13g2_dlygate* 0 sg13g2_inv_* 1}

# power grid
# an estimate of 120 mW at 1.2 V typical draws 100 mA a rail against 36 mV of allowed drop. Metal1 rails between
# straps 240 um apart then drop about 2 mV, and the pitch is set instead so that three straps of each net cross every SRAM.
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 6.0
set strap_pitch 240.0
set strap_offset 60.0
set sram_stripe_width 2.0
set sram_stripe_pitch 20.0
set sram_stripe_offset 6.0

# placement
set hold_margin 0.1
set setup_margin 0.0
set repair_max_utilization 80

# routing
set min_routing_layer Metal2
set max_routing_layer Metal5
