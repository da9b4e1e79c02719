source flow/scripts/load.tcl
source flow/scripts/routing.tcl
source flow/scripts/repair.tcl
source flow/clock_settings.tcl
source flow/route_settings.tcl
source flow/finish_settings.tcl
source flow/eco_settings.tcl
open_routed $build/5_4_electrical.odb
set block [ord::get_db_block]
set before [cell_snapshot]

# the last ECO: cells on the paths that still fail setup on the last repair's own extraction, whose
# outputs slew past the bound, take a larger size. The last repair's electrical pass and its hold
# repair add buffers whose nets it can only estimate, and run W's electrical pass split a tap register's
# output with an sg13g2_buf_1 that drove 0.22 pF at 1.39 ns once routed (-0.385 ns). Resizing adds no
# net, so only the resized cells' nets are routed again
set upsize_slew 0.4
set upsize_max_endpoints 200
read_corner_spefs $build/5_4_electrical.spef
report_worst_slack -max
report_worst_slack -min

remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_corner_spefs $build/5_4_electrical.spef
set upsized [upsize_slow_path_cells $skew_margin $upsize_slew $upsize_max_endpoints]
puts "upsize: $upsized cells on failing paths take a larger size"
estimate_parasitics -placement
read_corner_spefs $build/5_4_electrical.spef
report_worst_slack -max

# faster data paths can take hold room; the repair inserts nothing where none is short
repair_hold_with_scan
set misses [electrical_misses]
puts "upsize: $misses slew and capacitance misses"
for {set pass 1} {$pass <= 3 && $misses > 0} {incr pass} {
  repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin \
    -max_utilization $repair_max_utilization
  set misses [electrical_misses]
  puts "upsize: electrical pass $pass leaves $misses misses"
}

route_changed 5_5_upsize upsize $before [dict create]
