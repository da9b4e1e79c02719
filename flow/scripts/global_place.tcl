source flow/scripts/load.tcl
source flow/place_settings.tcl
source flow/scripts/sram_nets.tcl
source flow/scripts/ties.tcl
read_db $build/2_4_pdn.odb
read_constraints $sdc_flow
set_corner_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# a first pass without pins, so that the pins can follow their logic inside their regions
global_placement -skip_io -density $place_density
source flow/scripts/pins.tcl

global_placement -density $place_density -timing_driven -routability_driven

# each SRAM pin's tie cell beside its pin, then legalized, so that the floorplan check can hold every
# cell clear of the halos and the keep-out
place_macro_ties $macro_halo
detailed_placement
check_macro_ties $macro_halo $tie_margin $build/reports/3_1_macro_ties.rpt

report_sram_crossings $build/reports/3_1_sram_crossings.rpt

estimate_parasitics -placement
require_clean_setup $build/reports/3_1_check_setup.rpt
report_worst_slack -max
report_tns

write_db $build/3_1_global_place.odb
