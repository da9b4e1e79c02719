source flow/scripts/load.tcl
source flow/scripts/routing.tcl
source flow/clock_settings.tcl
source flow/route_settings.tcl
source flow/finish_settings.tcl
source flow/eco_settings.tcl
source flow/scripts/nets.tcl
open_routed $build/5_5_upsize.odb
read_corner_spefs $build/5_5_upsize.spef
report_worst_slack -max
report_worst_slack -min

# nets of both clock trees, from the clock ports through buffers, inverters and clock gates
proc clock_tree_nets {} {
  set found [dict create]
  foreach clock {core_clk fabric_clk} {
    set port [get_property [get_clocks $clock] sources]
    set port_net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    set nets [list [sta::find_net [$port_net getName]]]
    while {[llength $nets] > 0} {
      set net [lindex $nets end]
      set nets [lreplace $nets end end]
      set name [get_full_name $net]
      if {[dict exists $found $name]} {
        continue
      }
      dict set found $name [sta::sta_to_db_net $net]
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set library_cell [get_lib_cells -of_objects $cell]
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        if {[get_property $library_cell is_memory] || [get_property $pin is_register_clock]
            || [llength $outputs] != 1} {
          continue
        }
        set library_pin [get_lib_pins [get_full_name $library_cell]/[get_property $pin lib_pin_name]]
        if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]
            || [get_property $library_pin is_clock]} {
          set output_net [get_nets -of_objects $outputs]
          if {$output_net ne "" && $output_net ne "NULL"} {
            lappend nets $output_net
          }
        }
      }
    }
  }
  return $found
}

# wire length of a routed net, vias aside
proc wire_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous {}
  set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE]
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op in $starts} {
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous] == 2} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0])
          + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# half perimeter of a net's pins
proc pin_spread {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# tree nets that detour: Metal4 is blocked over the SRAMs, so a tree net that must cross one
# vertically goes round it. Run W's net to the survivor SRAMs' leaf buffers ran 1,918 um for pins
# 748 um apart and slewed 330 ps at slow. Those wires go, and the nets are routed again on Metal5
# and TopMetal1, which cross the SRAMs both ways. With Metal4 left open as well (run Z), the router
# still took it for some vertical runs, and clock_slew_net_353891 came out at 1,119 um for pins
# 780 um apart
set clock_detour_ratio 1.5
set clock_detour_min_length 200
set clock_detour_layers Metal5-TopMetal1

# long tree nets whose far loads slew near the limit go the same way. The slew limits at typical and
# fast scale with the cells' own speed, and a wire's edge does not: run Y's clknet_3_3_0_core_clk_regs
# (969 um on Metal4 and Metal5, two loads) slewed 186 ps at slow, under the 210 ps there, and 150.4
# and 126.5 ps at typical and fast, over their 150 and 115 ps. Wire-dominated edges at fast ran at 0.68
# of slow, so 140 ps at slow leaves about 17% below the fast limit
set clock_long_slew_ps 140

# the tree stage's slew repair gives a slow net's loads a buffer of their own, placed among most of
# them, and may hang a far load on it too. Run Z2's clock_slew_net_353891 ran from its driver at
# (274, 798) um among four balance buffers to clock_slew_1853950 at (463, 461) um, 526 um away and
# 334 um from the driver's own driver, and that load slewed 121 ps at fast against 115 ps. Such a
# load moves onto the driver's input net, where that net has room under the fanout limit
set clock_rehang_gain 100

proc pin_distance {from to} {
  set a [$from getBBox]
  set b [$to getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])) / double($dbu)}]
}

# the input net of a slow net's buffer, and the loads moved onto it
proc rehang_far_loads {net gain limit} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return {}
  }
  set inputs [connected_inputs [$driver getInst]]
  if {[llength $inputs] != 1} {
    return {}
  }
  set parent [[lindex $inputs 0] getNet]
  set source [net_driver $parent]
  if {$source eq ""} {
    return {}
  }
  set count [llength [net_loads $parent]]
  set moved {}
  foreach iterm [net_loads $net] {
    if {$count >= $limit} {
      break
    }
    set here [pin_distance $driver $iterm]
    set there [pin_distance $source $iterm]
    if {$there + $gain < $here} {
      puts [format "clock_route: %s moves from %s (%.0f um) to %s (%.0f um)" [[$iterm getInst] getName] \
        [$net getName] $here [$parent getName] $there]
      $iterm disconnect
      $iterm connect $parent
      incr count
      lappend moved $iterm
    }
  }
  if {[llength $moved] == 0} {
    return {}
  }
  return $parent
}

set tree [clock_tree_nets]
puts "clock_route: [dict size $tree] tree nets"
set touched [dict create]
dict for {name net} $tree {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set length [wire_length $wire]
  if {$length <= $clock_detour_min_length} {
    continue
  }
  set spread [pin_spread $net]
  set slews [lmap pin [get_pins -of_objects [sta::find_net $name] -filter "direction == input"] {
    get_property $pin slew_max
  }]
  set slew [expr {1000.0 * [tcl::mathfunc::max 0 {*}$slews]}]
  if {$length > $clock_detour_ratio * $spread || $slew > $clock_long_slew_ps} {
    puts [format "clock_route: %s routed %.0f um, pins %.0f um apart, slew %.0f ps" $name $length $spread $slew]
    dict set touched $name $net
  }
  if {$slew > $clock_long_slew_ps} {
    set parent [rehang_far_loads $net $clock_rehang_gain $clock_fanout_limit]
    if {$parent ne ""} {
      dict set touched [$parent getName] $parent
    }
  }
}
puts "clock_route: [dict size $touched] detoured, slow or changed tree nets"

# the global router lays only nets without wires, so the rest keep their routes
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
set_routing_layers -signal $min_routing_layer-$route_top_layer -clock $clock_detour_layers
global_route -congestion_report_file $build/reports/5_6_clock_route_congestion.rpt -allow_congestion
route_details 5_6_clock_route
report_design_area
write_db $build/5_6_clock_route.odb
if {[catch {repair_routed_antennas 5_6_clock_route $antenna_rounds} message]} {
  puts "clock_route: antenna round stopped, the database is the one before it: $message"
} else {
  write_db $build/5_6_clock_route.odb
}

# the same nets as routed now
dict for {name net} $touched {
  puts [format "clock_route: %s now %.0f um" $name [wire_length [$net getWire]]]
}
