source flow/scripts/load.tcl
source flow/place_settings.tcl
source flow/scripts/sram_nets.tcl
source flow/scripts/ties.tcl
source flow/scripts/repair.tcl
source flow/scripts/macro_diodes.tcl
read_db $::env(PLACE_INPUT)
read_constraints $sdc_flow
set_corner_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# the SRAM pins' tie cells stay where global placement put them, beside their pins: legalization after
# the repairs below pushed 43 of them 40 to 90 um away from the channel's edge (run P, first attempt)
foreach tie [macro_ties] {
  [lindex $tie 0] setPlacementStatus FIRM
}
# antenna diodes beside the SRAMs' pins but their clock pins, held there; the legalization below moves
# other cells off them
set macro_diodes_before_tree 1
puts "place: [place_macro_diodes held] macro diodes placed"
estimate_parasitics -placement

# port buffers
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
# buffer_ports leaves out inputs held by case analysis, which switch in shift
foreach name {scan_en scan_mode} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name ${name}_input_buffer
}

# repair moves, unbuffers and delays the port nets unless they are held
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set master [[[lindex $loads 0] getInst] getMaster]
  if {[string match "sg13g2_buf_*" [$master getName]]} {
    $net setDoNotTouch 1
  }
}

# electrical repair; scan_en and scan_mode are constants under the mode's case analysis, and repair
# leaves a constant net unbuffered, so lift it while the nets are repaired
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_single_drive_outputs $single_drive_slew $single_drive_buffer
estimate_parasitics -placement
repair_design -max_utilization $repair_max_utilization
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# timing repair, both corners
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization

strip_rebuffer_chains $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
detailed_placement
# a diode for each pin that legalization pushed past its limit or a repair parted from its own
add_macro_diodes place held detailed_placement
global_connect
check_placement -verbose
report_sram_crossings $build/reports/3_place_sram_crossings.rpt
check_macro_ties $macro_halo $tie_margin $build/reports/3_place_macro_ties.rpt
check_macro_diodes $build/reports/3_place_macro_diodes.rpt

estimate_parasitics -placement
require_clean_setup $build/reports/3_place_check_setup.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build/3_place.odb
