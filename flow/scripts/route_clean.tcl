source flow/scripts/load.tcl
source flow/scripts/routing.tcl
source flow/clock_settings.tcl
source flow/route_settings.tcl
source flow/finish_settings.tcl
source flow/eco_settings.tcl

# The routing clean-up after the clock tree ECO. The routed repairs route their changed nets for at most
# eight iterations (finish_settings.tcl), and such a route can end with violations that its last
# iterations no longer reduce. Here every signal net that the clock tree ECO's last route names in a
# violation loses its wires and is routed again with a longer schedule. The layers named for tree
# nets are the clock routing stage's (clock_route.tcl); they are set after the incremental global
# route has started, and on run AF clean-ups that named other layers there, or took a pin of each
# net off and put it back, laid a detoured tree net the same way to 0.1 um, so neither the layers
# nor a new global route of the nets may take effect
set clean_route_end_iteration 20
set clean_clock_layers Metal5-TopMetal1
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

# up to three rounds, since a net routed again can meet another that was clean before
set clean_rounds 3
set report $build/reports/${input_stage}_drc.rpt
set written 0
for {set round 1} {$round <= $clean_rounds} {incr round} {
  lassign [violation_nets $report] violations touched
  puts "route_clean: round $round, $violations router violations, [dict size $touched] signal nets in them"
  if {$violations == 0} {
    break
  }
  remove_fillers
  global_route -start_incremental
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "route_clean: $name routed again"
  }
  set_routing_layers -signal $min_routing_layer-$route_top_layer -clock $clean_clock_layers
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
report_design_area
