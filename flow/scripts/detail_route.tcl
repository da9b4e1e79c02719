source flow/scripts/load.tcl
source flow/scripts/routing.tcl
source flow/clock_settings.tcl
source flow/route_settings.tcl
source flow/finish_settings.tcl
read_db $build/5_1_global_route.odb
set ::clock_tree_built 1
read_constraints $sdc_flow
set_corner_rc [list $clock_min_layer $clock_max_layer]
set_routing_layers -signal $min_routing_layer-$route_top_layer -clock $clock_min_layer-$clock_max_layer

# the router starts only from a global route with no overflow
# (the router writes no report when there is none, so one older than the tree is stale)
set congestion $build/reports/5_1_congestion.rpt
if {[file exists $congestion] && [file mtime $congestion] >= [file mtime $build/4_cts.odb]
    && [file size $congestion] > 0} {
  error "global route left overflow, see $congestion"
}

# fill cells go in before routing, where they stay clean
filler_placement $fill_cells
global_connect
check_placement -verbose

route_details 5_2_route
write_db $build/5_2_route_first.odb

# antennas are repaired here, on routes that leave the guides uncongested, since a round in the routed
# timing repair stopped the router on the repair's congested guides (DRT-0352, runs L and M)
repair_routed_antennas 5_2_route $route_antenna_rounds
write_db $build/5_route.odb
