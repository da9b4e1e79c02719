source flow/scripts/load.tcl
source flow/scripts/repair.tcl
source flow/scripts/routing.tcl
source flow/clock_settings.tcl
source flow/route_settings.tcl
source flow/scripts/ties.tcl
source flow/scripts/macro_diodes.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_flow
set_corner_rc [list $clock_min_layer $clock_max_layer]
set_routing_layers -signal $min_routing_layer-$route_top_layer -clock $clock_min_layer-$clock_max_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# a diode for each pin that the tree's repairs parted from its own, then global_connect for the new
# cells' supplies
add_macro_diodes global_route held detailed_placement
global_connect

# route, then repair on the routes' parasitics
global_route -congestion_report_file $build/reports/5_1_congestion_first.rpt -allow_congestion
save_image -width 1200 -display_option {"Heat Maps/Routing Congestion" true} $build/reports/5_1_congestion.png
gui::dump_heatmap Routing $build/reports/5_1_congestion.csv
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# setup is repaired here, where the changed nets get new global routes, rather than on the routed
# database, whose incremental route made detours that no repair saw (run M)
global_route -start_incremental
repair_design -max_utilization $repair_max_utilization
repair_timing -setup -setup_margin $grt_setup_margin -max_utilization $repair_max_utilization \
  -max_iterations $grt_max_iterations -verbose
report_worst_slack -max
report_tns
repair_hold_with_scan
# a repair buffer between an SRAM and a gate leaves that gate without its diode
add_macro_diodes global_route held detailed_placement
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion.rpt -allow_congestion

# antennas, with diodes placed by the repair and routed incrementally
repair_antennas_all_nets $antenna_iterations
check_placement -verbose
global_connect

# after a diode round that ends with no violation, the global router can be left with no routes
# (EST-0005 on run S), so the block is then routed globally once more
if {[catch {estimate_parasitics -global_routing}]} {
  global_route -congestion_report_file $build/reports/5_1_congestion.rpt -allow_congestion
  estimate_parasitics -global_routing
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $build/5_1_global_route.odb
