source flow/scripts/load.tcl
source flow/scripts/routing.tcl
source flow/scripts/repair.tcl
source flow/clock_settings.tcl
source flow/route_settings.tcl
source flow/finish_settings.tcl
read_db $build/5_route.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers [list $clock_min_layer $clock_max_layer]
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}
set ::clock_tree_built 1
read_constraints $sdc_flow
set_routing_layers -signal $min_routing_layer-$route_top_layer -clock $clock_min_layer-$clock_max_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

report_worst_slack -max
report_worst_slack -min
report_tns

# every cell as routed, to find what the repair adds, resizes or moves
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_max_utilization
repair_hold_with_scan
detailed_placement

# wires of every net on a changed cell are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $touched] nets to route again"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/reports/5_3_congestion.rpt -allow_congestion

filler_placement $fill_cells
global_connect
check_placement -verbose
route_details 5_3_eco
repair_routed_antennas 5_3_eco

report_design_area
write_db $build/5_3_eco.odb
