source flow/scripts/late_repair.tcl

# the timing repair after the clock routing stage, on that stage's own extraction. The clock routing
# stage routes long and detoured tree nets again, which moves register arrivals (run AA: setup from
# 0.007 to -0.168 ns at slow, hold from 0.100 to 0.013 ns at fast). This stage leaves the routed tree
# as it is, apart from the useful-skew chains of the last repair, and repairs the data paths on it.
#
# The failing endpoints whose paths are searched for chained repair buffers and slow single-size cells,
# the output slew past which such a cell gets a buffer, and that buffer
set clock_repair_max_endpoints 200
set single_drive_slew 0.4
set single_drive_buffer sg13g2_buf_8

set spef $build/5_6_clock_route.spef
open_late_repair $build/5_6_clock_route.odb $spef
set block [ord::get_db_block]
set before [cell_snapshot]

# the last repair's useful skew goes. It was decided on the tree before the clock routing stage, and
# on run AA's routed tree the arrivals of core_clk's registers without it spread over 0.268, 0.173 and
# 0.118 ns at slow, typical and fast, inside the specification's 0.30, 0.19 and 0.13 ns, while its 21
# registers took the spread to 0.429, 0.273 and 0.187 ns. Each register goes back onto the tree net
# that its chain hangs from, and skew is decided again below, on this tree and within its spread
set rewired [dict create]
set skewed 0
set skew_buffers 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set removed 0
  while {[set net [remove_skew_buffer $clock_pin]] ne ""} {
    incr removed
  }
  if {$removed > 0} {
    dict set rewired [[$clock_pin getNet] getName] [$clock_pin getNet]
    incr skewed
    incr skew_buffers $removed
  }
}
puts "clock_repair: $skewed registers back on their tree nets, $skew_buffers skew buffers removed"

estimate_on_extraction $spef

foreach net [collapse_chained_buffers clock_repair $eco_setup_margin $clock_repair_max_endpoints] {
  dict set rewired [$net getName] $net
}
estimate_on_extraction $spef

repair_electrical_passes clock_repair 3
repair_setup_by_sizing clock_repair $spef
report_worst_slack -max
report_tns
set upsized [upsize_slow_path_cells $skew_margin 0.4 200]
puts "clock_repair: $upsized cells on failing paths take a larger size"
estimate_on_extraction $spef

buffer_single_size_outputs clock_repair $skew_margin $single_drive_slew $single_drive_buffer $clock_repair_max_endpoints
estimate_on_extraction $spef

foreach net [bounded_useful_skew clock_repair clock_skew $skew_margin $skew_max_buffers $skew_max_registers \
               $clock_balance_buffer] {
  dict set rewired [$net getName] $net
}
estimate_on_extraction $spef

repair_hold_all

route_changed 5_7_clock_repair clock_repair $before $rewired
