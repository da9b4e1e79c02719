source flow/scripts/load.tcl
source flow/scripts/routing.tcl
source flow/scripts/repair.tcl
source flow/clock_settings.tcl
source flow/route_settings.tcl
source flow/finish_settings.tcl
source flow/eco_settings.tcl
source flow/scripts/nets.tcl

# the timing repair after the clock routing stage, on that stage's own extraction. The clock routing
# stage routes long and detoured tree nets again, which moves register arrivals (run AA: setup from
# 0.007 to -0.168 ns at slow, hold from 0.100 to 0.013 ns at fast). This stage leaves the routed tree
# as it is, apart from the useful-skew chains of the last repair, and repairs the data paths on it
# failing endpoints whose paths are searched for chained repair buffers and slow single-size cells,
# the output slew past which such a cell gets a buffer, and that buffer
set clock_repair_max_endpoints 200
set single_drive_slew 0.4
set single_drive_buffer sg13g2_buf_8

open_routed $build/5_6_clock_route.odb
set block [ord::get_db_block]
set before [cell_snapshot]
read_corner_spefs $build/5_6_clock_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns

remove_fillers
global_route -start_incremental

# the skew buffer that drives a register's clock pin goes, and the pin moves onto the buffer's input net
proc remove_skew_buffer {clock_pin} {
  set driver [net_driver [$clock_pin getNet]]
  if {$driver eq "" || ![string match clock_skew_* [[$driver getInst] getName]]
      || [llength [net_loads [$clock_pin getNet]]] != 1} {
    return ""
  }
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  set output [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $input
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  return $input
}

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

estimate_parasitics -placement
read_corner_spefs $build/5_6_clock_route.spef
report_worst_slack -max
report_tns

# setup repair strings buffers of one fanout on side paths, and no later repair takes them out (run AA:
# twelve sg13g2_buf_1 in a row, 1.3 ns, on lane 1's stage 1 to stage 2 path that missed by 0.17 ns).
# On the paths that miss, each repair buffer whose only load is another buffer goes, and the buffer at
# the chain's end drives the chain's loads
set chain_cells [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count $clock_repair_max_endpoints \
                -endpoint_path_count 1 -slack_max $eco_setup_margin] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    dict set chain_cells [$inst getName] $inst
  }
}
set collapsed 0
set merged {}
dict for {name inst} $chain_cells {
  if {![regexp {^(rebuffer|place)[0-9]+$} $name] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  set input [[$inst findITerm A] getNet]
  if {$output eq "NULL" || $input eq "NULL" || [$output isDoNotTouch] || [$input isDoNotTouch]
      || [llength [$output getBTerms]] > 0 || [$output getSigType] eq "CLOCK"} {
    continue
  }
  set loads [net_loads $output]
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set load [lindex $loads 0]
  $load disconnect
  $load connect $input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  lappend merged [$input getName]
  incr collapsed
}
foreach name [lsort -unique $merged] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set rewired $name $net
  }
}
puts "clock_repair: $collapsed chained repair buffers removed on failing paths"

estimate_parasitics -placement
read_corner_spefs $build/5_6_clock_route.spef
report_worst_slack -max
report_tns

for {set pass 1} {$pass <= 3} {incr pass} {
  repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin \
    -max_utilization $repair_max_utilization
  set misses [electrical_misses]
  puts "clock_repair: electrical pass $pass leaves $misses slew and capacitance misses"
  if {$misses == 0} {
    break
  }
}
# the setup repair sizes cells only. With buffering it strung twelve sg13g2_buf_1 of one fanout again
# on lane 1's stage 1 to stage 2 path, just after their chain had been taken out (run AB), where the
# placement estimate read -0.01 ns and the extraction after routing -0.27 ns; its buffering also
# failed or stopped on nets whose global routes it could not rebuild (RSZ-0075, RSZ-0074). A stop is
# reported, and the repair runs once more on a fresh estimate
set repair_command {repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering \
  -setup_margin $eco_setup_margin -max_utilization $repair_max_utilization -max_iterations $eco_max_iterations}
if {[catch $repair_command message]} {
  puts "clock_repair: setup repair stopped: $message"
  estimate_parasitics -placement
  read_corner_spefs $build/5_6_clock_route.spef
  report_worst_slack -max
  if {[catch $repair_command message]} {
    puts "clock_repair: setup repair stopped again: $message"
  }
}
report_worst_slack -max
report_tns
set upsized [upsize_slow_path_cells $skew_margin 0.4 200]
puts "clock_repair: $upsized cells on failing paths take a larger size"
estimate_parasitics -placement
read_corner_spefs $build/5_6_clock_route.spef
report_worst_slack -max
report_tns

# a cell on a failing path whose output slews past the bound and that has no larger size of its
# family (the kit's xnor2, xor2, o21ai and a few more come in one size) gets a buffer beside it for
# the whole net. The setup repair's own buffering failed on such drivers on run AA's routed tree
# (RSZ-0075 on lane 1's stage 2 xnor2_1 gates, 0.43 to 0.58 ns of slew)
set largest [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(sg13g2_.*)_([0-9]+)$} [$master getName] -> family size]
        && (![dict exists $largest $family] || $size > [dict get $largest $family])} {
      dict set largest $family $size
    }
  }
}
set slow_outputs {}
foreach path [find_timing_paths -path_delay max -group_path_count $clock_repair_max_endpoints \
                -endpoint_path_count 1 -slack_max $skew_margin] {
  foreach point [get_property $path points] {
    lappend slow_outputs [get_full_name [get_property $point pin]]
  }
}
set single_buffered 0
foreach pin_name [lsort -unique $slow_outputs] {
  set pin [get_pins $pin_name]
  if {[get_property $pin direction] ne "output"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew <= $single_drive_slew} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {![regexp {^(sg13g2_.*)_([0-9]+)$} $master -> family size] || $size < [dict get $largest $family]
      || [regexp {^sg13g2_(buf|inv|dlygate.*|.*lgcp|sdfrbp.*|dfrbp.*)$} $family]} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $single_drive_buffer -net [$net getName] \
    -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
    -buffer_name clock_repair_drive_$single_buffered -net_name clock_repair_drive_net_$single_buffered
  puts [format "clock_repair: %s (%s) at %.3f ns buffered" $pin_name $master $slew]
  incr single_buffered
}
puts "clock_repair: $single_buffered single-size outputs on failing paths buffered"
estimate_parasitics -placement
read_corner_spefs $build/5_6_clock_route.spef
report_worst_slack -max
report_tns

# useful skew on this tree, within its spread: a register that still misses setup takes its clock
# later through buffers on its clock pin, one at a time, as the last repair's skew did, but only while
# its arrival stays within the latest arrival among core_clk's other registers, late at slow and early
# at fast. The constraints derate every cell and net delay alike (0.95 early, 1.05 late), so the early
# arrival at fast orders the registers as the late one does. A buffer also stays only if the register's
# setup slack gains, its outgoing paths keep the margin, and its data input's hold slack keeps the
# margin or loses nothing
set late_bound -1.0e9
set early_bound -1.0e9
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {[string is double -strict $late] && abs($late) < 1e6} {
    set late_bound [expr {max($late_bound, $late)}]
  }
  if {[string is double -strict $early] && abs($early) < 1e6} {
    set early_bound [expr {max($early_bound, $early)}]
  }
}
puts [format "clock_repair: skew bounds %.3f ns late at slow, %.3f ns early at fast" $late_bound $early_bound]
set endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count $skew_max_registers -endpoint_path_count 1 \
                -slack_max 0.0] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
set dbu [$block getDbUnitsPerMicron]
set index 0
set skewed 0
foreach pin_name $endpoints {
  set pin [get_pins $pin_name]
  if {[get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set leaf [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  set added 0
  while {$added < $skew_max_buffers} {
    set slack [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$slack >= $skew_margin} {
      break
    }
    insert_buffer -buffer_cell $clock_balance_buffer -load_pins [get_pins $name/CLK] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_skew_${index}_$added -net_name clock_skew_net_${index}_$added
    [[$inst findITerm CLK] getNet] setSigType CLOCK
    set clock_pin [get_pins $name/CLK]
    set hold_after [get_property $pin slack_min]
    if {[get_property $clock_pin arrival_max_rise] > $late_bound
        || [get_property $clock_pin arrival_min_rise] > $early_bound
        || [get_property $pin slack_max] <= $slack
        || [get_property [get_pins $name/Q] slack_max] < $skew_margin
        || ($hold_after < $skew_margin && $hold_after < $hold)} {
      remove_skew_buffer [$inst findITerm CLK]
      break
    }
    incr added
  }
  dict set rewired [$leaf getName] $leaf
  puts [format "clock_repair: skew: %s takes %d buffers, setup slack %.3f ns" $name $added [get_property $pin slack_max]]
  if {$added > 0} {
    incr skewed
  }
  incr index
}
puts "clock_repair: skew: $skewed registers take a later clock"
estimate_parasitics -placement
read_corner_spefs $build/5_6_clock_route.spef
report_worst_slack -max
report_tns

repair_hold_with_scan
unset_path_exceptions -hold -from [get_ports scan_in*]
repair_hold_with_scan
set_false_path -hold -from [get_ports scan_in*]
report_worst_slack -max
report_worst_slack -min
report_tns

route_changed 5_7_clock_repair clock_repair $before $rewired
