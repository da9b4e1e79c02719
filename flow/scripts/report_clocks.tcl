source flow/settings.tcl
source flow/clock_settings.tcl
source flow/route_settings.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD)
set stage $::env(STAGE)
set corner $::env(CORNER)
set report $build/reports/${stage}_clocks_${corner}.rpt
file mkdir [file dirname $report]

source flow/scripts/corner.tcl
read_corner $corner
read_db $build/$stage.odb

# mission constraints with the tree built, so the clocks are propagated
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $sdc_func
if {[regexp {WARNING|Warning} [utl::teeStringEnd]]} {
  error "constraints in $sdc_func do not read cleanly"
}

# parasitics, from the furthest the database has come
set_corner_rc [list $clock_min_layer $clock_max_layer]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set wired 0
set guided 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set wired 1
    break
  }
  if {!$guided && [llength [$net getGuides]] > 0} {
    set guided 1
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_corner_spefs $::env(SPEF)
  set parasitics "read from $::env(SPEF), capacitance scaled for the corner"
} elseif {$wired} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  set parasitics "extracted from the detailed routing, nominal rules"
} elseif {$guided} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# slew limits: the settings' figure for this corner and the constraints' own clock-path limit, whichever is tighter
set written_sdc [file rootname $report].sdc
write_sdc -no_timestamp $written_sdc
set sdc_limits [dict create]
set handle [open $written_sdc]
foreach line [split [read $handle] \n] {
  if {[regexp {^set_max_transition\s.*-clock_path\s+(?:-\w+\s+)*([0-9.eE+-]+)\s+\[get_clocks\s+\{([^\}]*)\}\]} $line -> value names]} {
    foreach name $names {
      set limit [expr {1000.0 * $value}]
      if {![dict exists $sdc_limits $name] || $limit < [dict get $sdc_limits $name]} {
        dict set sdc_limits $name $limit
      }
    }
  }
}
close $handle
file delete $written_sdc
if {![info exists clock_slew_limit_ps] || ![info exists clock_skew_target_ps]} {
  error "no clock_slew_limit_ps or clock_skew_target_ps in the settings"
}

# walk each tree from its port, through buffers, inverters and clock gates, to the clock pins it ends on
set failures {}
set rows {}
set slew_rows {}
set diode_lines {}
foreach clock {core_clk fabric_clk} {
  set port [get_property [get_clocks $clock] sources]
  set port_net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  set nets [list [list [sta::find_net [$port_net getName]] 0]]
  set visited [dict create]
  set tree_pins [list $port]
  set sinks [dict create registers {} srams {}]
  set tree_cells 0
  set tree_buffers 0
  set other_loads {}
  set diodes {}
  set unrouted {}
  while {[llength $nets] > 0} {
    lassign [lindex $nets end] net inverted
    set nets [lreplace $nets end end]
    if {[dict exists $visited [get_full_name $net]]} {
      continue
    }
    dict set visited [get_full_name $net] 1
    if {$wired && [[sta::sta_to_db_net $net] getWire] eq "NULL"} {
      lappend unrouted [get_full_name $net]
    }
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      lappend tree_pins $pin
      set cell [get_cells -of_objects $pin]
      set library_cell [get_lib_cells -of_objects $cell]
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      set library_pin [get_lib_pins [get_full_name $library_cell]/[get_property $pin lib_pin_name]]
      # the antenna repair's diodes load a tree net like any wire and take no clock
      if {[get_property $library_cell name] eq $antenna_diode} {
        lappend diodes [get_full_name $pin]
      } elseif {[get_property $library_cell is_memory]} {
        dict lappend sinks srams [list $pin $inverted]
      } elseif {[get_property $pin is_register_clock]} {
        dict lappend sinks registers [list $pin $inverted]
      } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]
                || ([get_property $library_pin is_clock] && [llength $outputs] == 1)} {
        incr tree_cells
        if {![get_property $library_pin is_clock]} {
          incr tree_buffers
        }
        set output [lindex $outputs 0]
        set output_net [get_nets -of_objects $output]
        # the tree builder balances light branches with cells that drive nothing
        if {$output_net eq "NULL"} {
          continue
        }
        lappend tree_pins $output
        lappend nets [list $output_net [expr {$inverted ^ [get_property $library_cell is_inverter]}]]
      } else {
        lappend other_loads [get_full_name $pin]
      }
    }
  }
  if {[llength $other_loads] > 0} {
    lappend failures "$clock reaches [llength $other_loads] pins that are neither clock pins nor tree cells, such as\
      [lrange $other_loads 0 4]"
  }
  # extraction gives an unrouted net no parasitics at all, which would read as a fast tree
  if {[llength $unrouted] > 0} {
    lappend failures "$clock has [llength $unrouted] tree nets without detailed routing, such as [lrange $unrouted 0 4]"
  }
  if {$tree_buffers == 0} {
    lappend failures "$clock has no tree"
  }

  # insertion delay to the clock's rising edge, which arrives falling behind an odd number of inverters
  set all_arrivals {}
  foreach kind {registers srams} label {registers SRAMs} {
    set arrivals {}
    set unclocked {}
    foreach sink [dict get $sinks $kind] {
      lassign $sink pin inverted
      set arrival [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked [get_full_name $pin]
        continue
      }
      lappend arrivals $arrival
    }
    if {[llength $unclocked] > 0} {
      lappend failures "$clock reaches [llength $unclocked] $label with no clock arrival, such as [lrange $unclocked 0 4]"
    }
    lappend all_arrivals {*}$arrivals
    lappend rows [list $clock $label $arrivals]
  }
  lappend rows [list $clock "all sinks" $all_arrivals]
  set sram_count [llength [dict get $sinks srams]]
  set expected_srams [expr {$clock eq "core_clk" ? 8 : 0}]
  if {$sram_count != $expected_srams} {
    lappend failures "$clock reaches $sram_count SRAM clock pins, expected $expected_srams"
  }

  # slew at every pin of the tree
  set slews [lmap pin $tree_pins {expr {1000.0 * [get_property $pin slew_max]}}]
  set worst_slew [tcl::mathfunc::max {*}$slews]
  set worst_pin [get_full_name [lindex $tree_pins [lsearch -exact -real $slews $worst_slew]]]
  set limits {}
  if {[dict exists $clock_slew_limit_ps $corner]} {
    lappend limits [dict get $clock_slew_limit_ps $corner]
  }
  if {[dict exists $sdc_limits $clock]} {
    lappend limits [dict get $sdc_limits $clock]
  }
  if {[llength $limits] == 0} {
    lappend failures "no clock slew limit for $clock at the $corner corner"
    set limit ""
  } else {
    set limit [tcl::mathfunc::min {*}$limits]
    set over {}
    foreach pin $tree_pins slew $slews {
      if {$slew > $limit} {
        lappend over [list $slew [get_full_name $pin]]
      }
    }
    if {[llength $over] > 0} {
      lappend failures [format "%s: %d tree pins over %.0f ps" $clock [llength $over] $limit]
      foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
        lappend failures [format "%s: %.1f ps at %s" $clock {*}$entry]
      }
    }
  }
  lappend slew_rows [list $clock [llength $tree_pins] $tree_cells $worst_slew $limit $worst_pin]
  if {[llength $diodes] > 0} {
    lappend diode_lines "$clock: [llength $diodes] antenna diodes on tree nets, such as [lrange $diodes 0 4]"
  }
}

# report
set handle [open $report w]
puts $handle "stage $stage, corner $corner, mode func"
puts $handle "parasitics $parasitics"
puts $handle "arrivals are late arrivals of the rising edge, with the constraints' derates\n"
puts $handle [format "%-11s %-10s %6s %9s %9s %9s %9s" clock sinks count "min ns" "mean ns" "max ns" "skew ns"]
foreach row $rows {
  lassign $row clock label arrivals
  if {[llength $arrivals] == 0} {
    puts $handle [format "%-11s %-10s %6d %9s %9s %9s %9s" $clock $label 0 - - - -]
    continue
  }
  set minimum [tcl::mathfunc::min {*}$arrivals]
  set maximum [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $handle [format "%-11s %-10s %6d %9.3f %9.3f %9.3f %9.3f" \
    $clock $label [llength $arrivals] $minimum $mean $maximum [expr {$maximum - $minimum}]]
  set target [dict get $clock_skew_target_ps $corner]
  if {$label eq "registers" && 1000 * ($maximum - $minimum) > $target} {
    lappend failures [format "%s registers spread over %.3f ns, target %.3f ns" $clock \
      [expr {$maximum - $minimum}] [expr {$target / 1000.0}]]
  }
}
puts $handle ""
puts $handle [format "%-11s %9s %10s %13s %9s  %s" clock "tree pins" "tree cells" "max slew ps" "limit ps" "worst pin"]
foreach row $slew_rows {
  lassign $row clock pins cells slew limit pin
  puts $handle [format "%-11s %9d %10d %13.1f %9s  %s" $clock $pins $cells $slew \
    [expr {$limit eq "" ? "none" : [format %.0f $limit]}] $pin]
}
puts $handle ""
foreach line $diode_lines {
  puts $handle $line
}
foreach failure $failures {
  puts $handle "FAIL $failure"
}
puts $handle [expr {[llength $failures] > 0 ? "clock check failed" : "clock check passed"}]
close $handle

set handle [open $report]
puts [read $handle]
close $handle
if {[llength $failures] > 0} {
  error "clock check failed at the $corner corner, see $report"
}
