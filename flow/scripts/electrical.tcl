source flow/scripts/load.tcl
source flow/scripts/routing.tcl
source flow/scripts/repair.tcl
source flow/clock_settings.tcl
source flow/route_settings.tcl
source flow/finish_settings.tcl
source flow/eco_settings.tcl
open_routed $build/5_3_eco.odb
set block [ord::get_db_block]
set before [cell_snapshot]

# the routed repair's timing and antenna steps come after its electrical passes and can leave a new
# slew miss (run Q: an SRAM read enable at 0.617 ns against 0.595 ns), so the last repair reads the
# routed repair's own extraction, in a session of its own
read_corner_spefs $build/5_3_eco.spef
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_4_electrical_before.rpt
set misses [electrical_misses]
puts "electrical: $misses slew and capacitance misses on the routed repair's extraction"

# the extraction serves every routed net and the placement estimate the repair's new ones: the routed
# repair's antenna diodes are missing from the global routes that a global-route estimate would read
# (RSZ-0074 on run Q's routed repair)
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_corner_spefs $build/5_3_eco.spef

# cells on the failing paths that slew past this bound take a larger size before any skew is decided,
# with the timing on the extraction for every net and the placement estimate for none but theirs
set upsize_slew 0.4
set upsize_max_endpoints 200
set upsized [upsize_slow_path_cells $skew_margin $upsize_slew $upsize_max_endpoints]
puts "electrical: $upsized cells on failing paths take a larger size"
# their nets keep their routes, so the extraction serves them again (after a resize the estimator's
# state no longer matches the extraction, and insert_buffer stopped on EST-0104)
estimate_parasitics -placement
read_corner_spefs $build/5_3_eco.spef
report_worst_slack -max

# useful skew: a register that still misses setup on the routed repair's extraction, whose own outgoing
# paths and data input hold have room, takes its clock later through a chain of buffers on its clock
# pin. Run V's lanes' second stage missed by up to 0.40 ns once routed, while its third-stage paths
# had 1.7 ns or more to spare
# each buffer counts as 0.10 ns toward the miss (skew_step) and as this much against the room that the
# outgoing paths and the input hold leave: on run V four buffers counted as 0.40 ns added 0.44 ns and
# left tap_im[13]'s outgoing path 0.053 ns short
set skew_step_max 0.12
set skews {}
set endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count $skew_max_registers -endpoint_path_count 1 -slack_max 0.0] {
  lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
foreach endpoint $endpoints {
  lassign $endpoint pin_name slack
  set pin [get_pins $pin_name]
  if {[get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  set need [expr {$skew_margin - $slack}]
  set outgoing [get_property [get_pins $name/Q] slack_max]
  # hold counts the paths from other registers: the register's own loop through its enable moves with
  # its clock (run V: tap_re[6] held at 0.333 ns by its own loop alone)
  set hold_paths {}
  foreach hold_path [find_timing_paths -path_delay min -to $pin -group_path_count 20 -endpoint_path_count 20] {
    lappend hold_paths [list [get_full_name [get_property $hold_path startpoint]] [get_property $hold_path slack]]
  }
  set hold 1.0e9
  set bound -1.0e9
  foreach hold_path $hold_paths {
    lassign $hold_path start hold_slack
    set bound [expr {max($bound, $hold_slack)}]
    if {[string first "$name/" $start] != 0} {
      set hold [expr {min($hold, $hold_slack)}]
    }
  }
  if {$hold == 1.0e9 && [llength $hold_paths] == 20} {
    set hold $bound
  }
  # as many buffers as the miss needs at their least delay, and no more than the outgoing paths and
  # the hold allow at their most
  set room [expr {min($outgoing, $hold) - $skew_margin}]
  set buffers [expr {min(int(ceil($need / $skew_step)), int(floor($room / $skew_step_max)), $skew_max_buffers)}]
  set line [format "electrical: skew: %s misses by %.3f ns, outgoing %.3f ns, hold %.3f ns" $name [expr {-$slack}] $outgoing $hold]
  if {$buffers < 1} {
    puts "$line, left"
    continue
  }
  puts "$line, $buffers buffers on its clock"
  lappend skews [list $name $buffers]
}
puts "electrical: skew: [llength $skews] registers take a later clock"
# skew chains, placed at their registers, then hold repair for the paths into them
set rewired [dict create]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach skew $skews {
  lassign $skew name buffers
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set clock_net [[$inst findITerm CLK] getNet]
  dict set rewired [$clock_net getName] $clock_net
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $buffers} {incr i} {
    insert_buffer -buffer_cell $clock_balance_buffer -load_pins [get_pins $name/CLK] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_skew_${index}_$i -net_name clock_skew_net_${index}_$i
    [[$inst findITerm CLK] getNet] setSigType CLOCK
  }
  incr index
}
if {[llength $skews] > 0} {
  repair_hold_with_scan
  set misses [electrical_misses]
}

# the first pass runs whatever the count, since a pin just inside its limit on the routed repair's
# extraction can pass it once its net is routed again (run V: u_front_end.length[6] at 300.5 fF against
# 300 fF after the last repair's route, with no miss before it)
for {set pass 1} {$pass <= 3 && ($pass == 1 || $misses > 0)} {incr pass} {
  repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin \
    -max_utilization $repair_max_utilization
  set misses [electrical_misses]
  puts "electrical: pass $pass leaves $misses misses"
}

# a slew that no size of its driver can mend comes from the driver's own input (run Q: an inv_1 at
# 0.62 ns into an SRAM read enable, its input at 1.22 ns from a nor2b_2 across 0.19 pF), so that input
# gets a buffer beside the driver
if {$misses > 0} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set index 0
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} [utl::teeStringEnd]] {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]]
    foreach input [get_pins -of_objects $driver -filter "direction == input"] {
      set slew [get_property $input slew_max]
      if {$slew > $electrical_input_slew} {
        set inst [sta::sta_to_db_inst $driver]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $electrical_input_buffer -load_pins $input \
          -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
          -buffer_name electrical_input_$index -net_name electrical_input_net_$index
        puts "electrical: [get_full_name $input] at [format %.3f $slew] ns buffered for $name"
        incr index
      }
    }
  }
  set misses [electrical_misses]
  puts "electrical: $misses misses after $index input buffers"
}

route_changed 5_4_electrical electrical $before $rewired
