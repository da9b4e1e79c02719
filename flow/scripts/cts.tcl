source flow/scripts/load.tcl
source flow/scripts/repair.tcl
source flow/clock_settings.tcl
source flow/scripts/clock_slew.tcl
source flow/scripts/clock_balance.tcl
read_db $build/3_place.odb
read_constraints $sdc_flow
set_corner_rc [list $clock_min_layer $clock_max_layer]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
estimate_parasitics -placement

# tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_cluster_size -macro_clustering_max_diameter $cts_macro_diameter \
  -distance_between_buffers $cts_buffer_distance -balance_levels
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
split_clock_fanout $clock_fanout_limit $cts_root_buffer
detailed_placement
estimate_parasitics -placement
foreach round {1 2} {
  if {[repair_clock_slew $clock_slew_repair_ps $cts_root_buffer] == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# arrival balance, each clock toward its own latest register
foreach clock {core_clk fabric_clk} {
  set balance_target [clock_balance_target $clock $clock_balance_quantile]
  for {set pass 1} {$pass <= $clock_balance_passes} {incr pass} {
    if {[balance_clock $clock $balance_target $clock_balance_step] == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  set arrivals [register_arrivals $clock]
  puts [format "clock balance: %s registers %.3f to %.3f ns" $clock [lindex $arrivals 0] [lindex $arrivals end]]
}

# the port budgets count from the tree's mean arrival, so the constraints are read again over it
set ::clock_tree_built 1
read_constraints $sdc_flow
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# repair, both corners
repair_design -max_utilization $repair_max_utilization
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $repair_max_utilization
strip_rebuffer_chains $cts_setup_margin
repair_hold_with_scan
detailed_placement
check_placement -verbose

estimate_parasitics -placement
require_clean_setup $build/reports/4_cts_check_setup.rpt
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# the balance and slew repairs add loads to tree nets, so the tree stops here if any clock net drives
# more than the kit's fanout limit
if {[clock_fanout_misses $clock_fanout_limit $build/reports/4_cts_clock_fanout.rpt] > 0} {
  error "clock nets over the fanout limit, see $build/reports/4_cts_clock_fanout.rpt"
}
write_db $build/4_cts.odb
