proc route_details {stage} {
  global build route_end_iteration
  detailed_route -output_drc $build/reports/${stage}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
}

# The port nets are held from the timing repairs (detail_place.tcl), and the antenna repair stops
# with ODB-0373 on a held net that needs a diode (run AA: s_axis_tvalid, 447 um from its pin to its
# buffer). A diode on a port net changes no logic, so the hold is lifted for the repair alone.
proc repair_antennas_all_nets {iterations} {
  global antenna_diode antenna_ratio_margin
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend held $net
      $net setDoNotTouch 0
    }
  }
  repair_antennas $antenna_diode -iterations $iterations -ratio_margin $antenna_ratio_margin
  foreach net $held {
    $net setDoNotTouch 1
  }
  puts "antenna repair: hold lifted from [llength $held] port nets and set again"
}

# each antenna repair reroutes the nets it touched
proc repair_routed_antennas {stage rounds} {
  global build antenna_diode antenna_ratio_margin fill_cells
  for {set round 1} {$round <= $rounds} {incr round} {
    check_antennas -report_file $build/reports/${stage}_antenna_$round.rpt
    set violations [ant::antenna_violation_count]
    puts "antenna round $round: $violations nets"
    if {$violations == 0} {
      return
    }
    remove_fillers
    # on detailed routes the repair takes one iteration (GRT-0121)
    repair_antennas_all_nets 1
    filler_placement $fill_cells
    global_connect
    route_details $stage
  }
}

# every cell's master and location, to find what a routed repair adds, resizes or moves
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# only new and resized cells move in legalization: run N's routed repair moved cells up to 159 um, and
# each moved cell's nets are routed again
proc legalize_changed {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # with its neighbours locked, legalization left one resized register over a buffer on run P (DPL-0005
  # after fill, DPL-0033), so a second pass with every cell free clears what the first could not
  detailed_placement
}

# the wires of every net on a changed cell go, so that the incremental global route and the detailed
# route lay them again
proc unroute_changed {before touched} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $touched]
}

# slew and capacitance misses at either corner
proc electrical_misses {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  return [regexp -all {\(VIOLATED\)} [utl::teeStringEnd]]
}

# a routed database for a repair: constraints with the tree built, and the routing layers and global
# adjustments of the global route stage
proc open_routed {database} {
  global route_end_iteration eco_route_end_iteration clock_min_layer clock_max_layer sdc_flow
  global min_routing_layer route_top_layer layer_adjustments
  read_db $database
  set route_end_iteration $eco_route_end_iteration
  set_corner_rc [list $clock_min_layer $clock_max_layer]
  set ::clock_tree_built 1
  read_constraints $sdc_flow
  set_routing_layers -signal $min_routing_layer-$route_top_layer -clock $clock_min_layer-$clock_max_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# the changed cells legalized and their nets routed again, then an antenna round. Run L's antenna
# round stopped the router on congested guides (DRT-0352) after 82 nets had taken diodes, and lost the
# repaired database with it, so the round starts from a written database and is kept only if it ends
proc route_changed {stage label before touched} {
  global build fill_cells antenna_rounds
  legalize_changed $before
  puts "$label: [unroute_changed $before $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $build/reports/${stage}_congestion.rpt -allow_congestion
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  route_details $stage
  report_design_area
  write_db $build/$stage.odb
  if {[catch {repair_routed_antennas $stage $antenna_rounds} message]} {
    puts "$label: antenna round stopped, the database is the one before it: $message"
  } else {
    report_design_area
    write_db $build/$stage.odb
  }
}
