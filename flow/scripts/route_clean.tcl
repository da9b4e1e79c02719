source flow/scripts/load.tcl
source flow/scripts/routing.tcl
source flow/clock_settings.tcl
source flow/route_settings.tcl
source flow/finish_settings.tcl
source flow/eco_settings.tcl

# The routing clean-up after the clock tree ECO. The routed repairs route their changed nets for at most
# eight iterations (finish_settings.tcl), and such a route can end with violations that its last
# iterations no longer reduce. Here every signal net that the clock tree ECO's last route names in a
# violation loses its wires, takes a new global route, and is routed again with a longer schedule.
# A tree net that the last route laid far longer than its pins' bounding box asks is routed again
# too: run AF's clock tree ECO routed clknet_2_1_0_traceback_clk, which run AD had at 472.6 um, over
# 1,760.5 um (a 456.0 um box), and its registers' clock came 0.35 ns late at fast, which broke hold by
# 0.137 ns on the survivor margins' read registers. Its global route went 600 um west round the
# survivor SRAM column, where the clock tree ECO's layers (Metal5 and TopMetal1, as the clock routing
# stage's) leave tree nets no vertical layer but TopMetal1 under the supply straps. Tree nets routed
# again here may take Metal4 as well, the vertical layer on which the tree was first routed
set clean_route_end_iteration 20
set clean_clock_layers Metal4-TopMetal1
# a tree net is detoured past this many times its pins' half perimeter and this much more, in um. On
# run AD's closing ECO no tree net routed past 1.5 times and 50 um
set clean_detour_ratio 2.0
set clean_detour_slack 100.0
set input_stage 5_9_clock_eco
set stage 5_10_route_clean

open_routed $build/$input_stage.odb

# the signal nets that a router report names in a violation, and the count of violations
proc violation_nets {report} {
  set block [ord::get_db_block]
  if {![file exists $report]} {
    error "route_clean: no router report $report"
  }
  set handle [open $report r]
  set text [read $handle]
  close $handle
  set violations [regexp -all {violation type:} $text]
  set touched [dict create]
  foreach {match sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
    foreach source [split [string trim $sources]] {
      if {![string match net:* $source]} {
        continue
      }
      # the report names a net as the database does, brackets of bus bits escaped, or the other way
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set name [string map {\\ {}} $name]
        set net [$block findNet $name]
      }
      if {$net eq "NULL"} {
        error "route_clean: net $name of $report is not in the database"
      }
      if {[$net isSpecial]} {
        continue
      }
      dict set touched $name $net
    }
  }
  if {$violations > 0 && [dict size $touched] == 0} {
    error "route_clean: violations in $report name no signal net"
  }
  return [list $violations $touched]
}

# routed length of a wire, vias aside, in um (as the clock routing stage measures it)
proc routed_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous {}
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                  $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
      if {[llength $previous] > 0} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0])
                          + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  return [expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# the routed tree nets detoured past the bound, as a dict of names to nets
proc detoured_clock_nets {ratio slack} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set detoured [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    set box [$net getTermBBox]
    set half_perimeter [expr {double([$box dx] + [$box dy]) / $dbu}]
    set length [routed_length [$net getWire]]
    if {$length > $ratio * $half_perimeter + $slack} {
      puts [format "route_clean: tree net %s routed over %.1f um, pins' box %.1f um" [$net getName] $length \
              $half_perimeter]
      dict set detoured [$net getName] $net
    }
  }
  return $detoured
}

# up to three rounds, since a net routed again can meet another that was clean before
set clean_rounds 3
set report $build/reports/${input_stage}_drc.rpt
set written 0
for {set round 1} {$round <= $clean_rounds} {incr round} {
  lassign [violation_nets $report] violations touched
  set detoured [detoured_clock_nets $clean_detour_ratio $clean_detour_slack]
  puts "route_clean: round $round, $violations router violations, [dict size $touched] signal nets in them,\
    [dict size $detoured] detoured tree nets"
  if {$violations == 0 && [dict size $detoured] == 0} {
    break
  }
  set touched [dict merge $touched $detoured]
  remove_fillers
  # the layers are set before the incremental route starts: set after its start, on run AF, the
  # clean-up laid the detoured tree net the same way whichever layers they named
  set_routing_layers -signal $min_routing_layer-$route_top_layer -clock $clean_clock_layers
  global_route -start_incremental
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    # the incremental global route lays again only the nets whose connections change, and a net
    # whose wires alone go keeps its old guides, so one pin of each net is taken off and put back
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} {
      error "route_clean: $name has no instance pin"
    }
    $iterm disconnect
    $iterm connect $net
    puts "route_clean: $name routed again"
  }
  global_route -end_incremental -congestion_report_file $build/reports/${stage}_congestion.rpt -allow_congestion
  filler_placement $fill_cells
  global_connect
  set route_end_iteration $clean_route_end_iteration
  route_details $stage
  write_db $build/$stage.odb
  set written 1
  if {[catch {repair_routed_antennas $stage $antenna_rounds} message]} {
    puts "route_clean: antenna round stopped, the database is the one before it: $message"
  } else {
    write_db $build/$stage.odb
  }
  set report $build/reports/${stage}_drc.rpt
}
if {!$written} {
  # nothing to mend: the stage hands on the clock tree ECO's layout and an empty router report
  close [open $build/reports/${stage}_drc.rpt w]
  write_db $build/$stage.odb
}

set handle [open $build/reports/${stage}_drc.rpt r]
set left [regexp -all {violation type:} [read $handle]]
close $handle
puts "route_clean: $left router violations remain"
puts "route_clean: [dict size [detoured_clock_nets $clean_detour_ratio $clean_detour_slack]] detoured tree nets remain"
report_design_area
