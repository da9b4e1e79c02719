# repairs on the routed tree, for the repair after clock routing and the closing ECO. Each works on
# the extraction of the stage before it, with the placement estimate for the nets that it changes

source flow/scripts/load.tcl
source flow/scripts/routing.tcl
source flow/scripts/repair.tcl
source flow/clock_settings.tcl
source flow/route_settings.tcl
source flow/finish_settings.tcl
source flow/eco_settings.tcl
source flow/scripts/nets.tcl

# a routed stage's database and extraction opened for a repair, with its fillers out and the incremental
# global route started
proc open_late_repair {database spef} {
  open_routed $database
  read_corner_spefs $spef
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  remove_fillers
  global_route -start_incremental
}

# the estimate for changed nets and the given extraction for every other net, then the slack
proc estimate_on_extraction {spef} {
  estimate_parasitics -placement
  read_corner_spefs $spef
  report_worst_slack -max
  report_tns
}

# the pins of the paths to the worst failing endpoints, up to a count, below a slack bound
proc failing_path_pins {slack_bound max_endpoints} {
  set pins {}
  foreach path [find_timing_paths -path_delay max -group_path_count $max_endpoints -endpoint_path_count 1 \
                  -slack_max $slack_bound] {
    foreach point [get_property $path points] {
      lappend pins [get_full_name [get_property $point pin]]
    }
  }
  return [lsort -unique $pins]
}

# the skew buffer that drives a register's clock pin goes, and the pin moves onto the buffer's input
# net, which is returned ("" when no skew buffer drives the pin alone)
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

# setup repair strings buffers of one fanout on side paths, and no later repair takes them out (run AA:
# twelve sg13g2_buf_1 in a row, 1.3 ns, on lane 1's stage 1 to stage 2 path that missed by 0.17 ns).
# On the paths that miss, each repair buffer whose only load is another buffer goes, and the buffer at
# the chain's end drives the chain's loads. Returns the nets that took the chains' loads
proc collapse_chained_buffers {label slack_bound max_endpoints} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach name [failing_path_pins $slack_bound $max_endpoints] {
    set pin [get_pins $name]
    if {[get_property $pin direction] eq "output"} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      dict set cells [$inst getName] $inst
    }
  }
  set collapsed 0
  set merged {}
  dict for {name inst} $cells {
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
  puts "$label: $collapsed chained repair buffers removed on failing paths"
  set nets {}
  foreach name [lsort -unique $merged] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# a buffer that an insertion has just put on a net goes again. The net that keeps the driver and the
# loads is the one that the insertion did not name, and its wire goes so that the routers lay it anew
proc remove_inserted_buffer {buffer new_net_name} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  if {[$input getName] eq $new_net_name} {
    set keep $output
    set drop $input
  } else {
    set keep $input
    set drop $output
  }
  odb::dbInst_destroy $buffer
  foreach iterm [$drop getITerms] {
    $iterm disconnect
    $iterm connect $keep
  }
  odb::dbNet_destroy $drop
  if {[$keep getWire] ne "NULL"} {
    odb::dbWire_destroy [$keep getWire]
  }
}

# a cell on a failing path whose output slews past the bound and that has no larger size of its
# family (the kit's xnor2, xor2, o21ai and a few more come in one size) gets a buffer beside it for
# the whole net. The setup repair's own buffering failed on such drivers on run AA's routed tree
# (RSZ-0075 on lane 1's stage 2 xnor2_1 gates, 0.43 to 0.58 ns of slew). Where guarded, a buffer
# stays only if the worst setup slack through the cell's output gains, and nets with a port are left
proc buffer_single_size_outputs {label slack_bound slew_bound buffer_cell max_endpoints {guarded 0}} {
  set block [ord::get_db_block]
  set largest [dict create]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(sg13g2_.*)_([0-9]+)$} [$master getName] -> family size]
          && (![dict exists $largest $family] || $size > [dict get $largest $family])} {
        dict set largest $family $size
      }
    }
  }
  set count 0
  foreach pin_name [failing_path_pins $slack_bound $max_endpoints] {
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew <= $slew_bound} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {![regexp {^(sg13g2_.*)_([0-9]+)$} $master -> family size] || $size < [dict get $largest $family]
        || [regexp {^sg13g2_(buf|inv|dlygate.*|.*lgcp|sdfrbp.*|dfrbp.*)$} $family]} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || ($guarded && [llength [$net getBTerms]] > 0)} {
      continue
    }
    set slack [get_property $pin slack_max]
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${label}_drive_$count -net_name ${label}_drive_net_$count
    if {$guarded && [get_property [get_pins $pin_name] slack_max] <= $slack} {
      puts [format "%s: %s (%s) at %.3f ns: a buffer gains nothing (%.3f ns), removed" $label $pin_name $master \
              $slew [get_property [get_pins $pin_name] slack_max]]
      remove_inserted_buffer [$block findInst ${label}_drive_$count] ${label}_drive_net_$count
      continue
    }
    puts [format "%s: %s (%s) at %.3f ns buffered" $label $pin_name $master $slew]
    incr count
  }
  puts "$label: $count single-size outputs on failing paths buffered"
  return $count
}

# electrical repair with the routed repairs' margin, up to a number of passes while slew or capacitance
# misses remain
proc repair_electrical_passes {label passes} {
  global eco_electrical_margin repair_max_utilization
  for {set pass 1} {$pass <= $passes} {incr pass} {
    repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin \
      -max_utilization $repair_max_utilization
    set misses [electrical_misses]
    puts "$label: electrical pass $pass leaves $misses slew and capacitance misses"
    if {$misses == 0} {
      break
    }
  }
}

# the setup repair sizes cells only. With buffering, the repair after clock routing strung twelve
# sg13g2_buf_1 of one fanout again on lane 1's stage 1 to stage 2 path, just after their chain had been
# taken out (run AB), where the placement estimate read -0.01 ns and the extraction after routing
# -0.27 ns; its buffering also failed or stopped on nets whose global routes it could not rebuild
# (RSZ-0075, RSZ-0074). A stop is reported, and the repair runs once more on a fresh estimate
proc repair_setup_by_sizing {label spef} {
  global eco_setup_margin repair_max_utilization eco_max_iterations
  set command {repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering \
    -setup_margin $eco_setup_margin -max_utilization $repair_max_utilization -max_iterations $eco_max_iterations}
  if {[catch $command message]} {
    puts "$label: setup repair stopped: $message"
    estimate_parasitics -placement
    read_corner_spefs $spef
    report_worst_slack -max
    if {[catch $command message]} {
      puts "$label: setup repair stopped again: $message"
    }
  }
}

# useful skew on the routed tree, within its spread: a register that misses setup takes its clock
# later through buffers on its clock pin, one at a time, but only while its arrival stays within the
# latest arrival among core_clk's registers without skew, late at slow and early at fast. The
# constraints derate every cell and net delay alike (0.95 early, 1.05 late), so the early arrival at
# fast orders the registers as the late one does. A buffer also stays only if the register's setup
# slack gains, its outgoing paths keep the margin, and its data input's hold slack keeps the margin
# or loses nothing. The buffers and their nets are named from the prefix, which starts clock_skew.
# Returns the tree nets of the registers tried
proc bounded_useful_skew {label prefix margin max_buffers max_registers buffer_cell} {
  set block [ord::get_db_block]
  set late_bound -1.0e9
  set early_bound -1.0e9
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
      continue
    }
    set driver [net_driver [sta::sta_to_db_net [get_nets -of_objects $pin]]]
    if {$driver ne "" && [string match clock_skew_* [[$driver getInst] getName]]} {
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
  puts [format "%s: skew bounds %.3f ns late at slow, %.3f ns early at fast" $label $late_bound $early_bound]
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -group_path_count $max_registers -endpoint_path_count 1 \
                  -slack_max 0.0] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  set skewed 0
  set nets {}
  foreach pin_name $endpoints {
    set pin [get_pins $pin_name]
    if {[get_property $pin lib_pin_name] ne "D"} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [sta::sta_to_db_inst [get_cells $name]]
    lappend nets [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    set added 0
    while {$added < $max_buffers} {
      set slack [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      if {$slack >= $margin} {
        break
      }
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name/CLK] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_${index}_$added -net_name ${prefix}_net_${index}_$added
      [[$inst findITerm CLK] getNet] setSigType CLOCK
      set clock_pin [get_pins $name/CLK]
      set hold_after [get_property $pin slack_min]
      if {[get_property $clock_pin arrival_max_rise] > $late_bound
          || [get_property $clock_pin arrival_min_rise] > $early_bound
          || [get_property $pin slack_max] <= $slack
          || [get_property [get_pins $name/Q] slack_max] < $margin
          || ($hold_after < $margin && $hold_after < $hold)} {
        remove_skew_buffer [$inst findITerm CLK]
        break
      }
      incr added
    }
    puts [format "%s: skew: %s takes %d buffers, setup slack %.3f ns" $label $name $added [get_property $pin slack_max]]
    if {$added > 0} {
      incr skewed
    }
    incr index
  }
  puts "$label: skew: $skewed registers take a later clock"
  return $nets
}

# hold repair with scan_en free, then again with the scan inputs' hold check restored: func holds
# none on them, and shift checks them at the same port timing
proc repair_hold_all {} {
  repair_hold_with_scan
  unset_path_exceptions -hold -from [get_ports scan_in*]
  repair_hold_with_scan
  set_false_path -hold -from [get_ports scan_in*]
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
