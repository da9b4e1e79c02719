source flow/scripts/late_repair.tcl
source flow/scripts/ties.tcl
source flow/scripts/macro_diodes.tcl

# The clock tree ECO, on the closing ECO's routed database and extraction. The tree is built and
# balanced on the placement estimate, and the clock routing stage routes its long nets again, so the
# routed tree's arrivals and slews are known only from the extraction after the late repairs. Here:
#  - a tree pin that slews past the bound at slow, far from its driver, gets a repeater midway on the
#    straight line between them, for that pin alone; the pin's net keeps its other loads;
#  - cells of the tree take another size, one move at a time, while the spread of core_clk's register
#    arrivals at slow narrows: a larger size for a cell above the latest registers and none of the
#    earliest, a smaller one for a cell above the earliest and none of the latest. Each move is timed
#    on the extraction and kept only if the spread narrows by the gain, no tree pin that it loads or
#    drives slews past the bound, and setup at slow and hold at fast keep their guards.
# Setup and hold are repaired after the moves only where they read worse than on the stage's input.
# The changed nets are routed again, and the routing clean-up after this stage routes again whatever
# violations the route leaves.
set input_stage 5_8_closing_eco
set stage 5_9_clock_eco

# Tree pin slew bound at slow. The specification holds tree pins to 150 ps at typical, and the settings
# to 115 ps at fast. At run AD's slowest tree pin, a 780 um wire from a sg13g2_buf_16 to a
# sg13g2_buf_2, the slew at typical and fast was 0.748 and 0.599 of its slew at slow (153.5, 122.9 and
# 205.2 ps), so 150 and 115 ps come at 200 and 192 ps at slow; the bound leaves 7 ps below the lower
set clock_eco_slew_ps 185
# a slow pin this far from its driver is a long wire, and takes the repeater
set clock_eco_repeater sg13g2_buf_8
set clock_eco_repeater_distance 200
# the moves stop at the specification's spread at slow, after this many, or when none gains this much
set clock_eco_spread_goal 0.30
set clock_eco_max_moves 60
set clock_eco_gain 0.002
# the registers within this much of the latest or the earliest arrival name the cells to try
set clock_eco_window 0.010
# sizes of the tree's buffers, smallest first
set clock_eco_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

set spef $build/$input_stage.spef
open_late_repair $build/$input_stage.odb $spef
set block [ord::get_db_block]
set before [cell_snapshot]
set setup_start [sta::worst_slack -max]
set hold_start [sta::worst_slack -min]
# a move may take setup down to the stage input's slack or the repair margin, whichever is lower, and
# hold likewise down to the input's slack or the skew margin
set setup_guard [expr {min($setup_start, $eco_setup_margin)}]
set hold_guard [expr {min($hold_start, $skew_margin)}]
puts [format "clock_eco: input setup %.4f ns, hold %.4f ns; guards %.4f and %.4f ns" \
        $setup_start $hold_start $setup_guard $hold_guard]

proc eco_tree_cell {inst} {
  return [regexp {^sg13g2_(buf_|inv_|dlygate|s?lgcp)} [[$inst getMaster] getName]]
}

# core_clk's tree from its port: the parent of each tree cell (the tree cell that drives its clock
# input, "" at the port) and each register clock pin with the tree cell that drives it
proc eco_clock_tree {clock} {
  global antenna_diode
  set block [ord::get_db_block]
  set port [get_property [get_clocks $clock] sources]
  set queue [list [list [[$block findBTerm [get_full_name $port]] getNet] "" 0]]
  set parents [dict create]
  set registers {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue end] net driver inverted
    set queue [lreplace $queue end end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getName] eq $antenna_diode} {
        continue
      }
      set name [$inst getName]
      set pin_name $name/[[$iterm getMTerm] getName]
      if {[eco_tree_cell $inst]} {
        if {[dict exists $parents $name]} {
          continue
        }
        dict set parents $name $driver
        set flip [regexp {^sg13g2_inv_} [$master getName]]
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend queue [list [$other getNet] $name [expr {$inverted ^ $flip}]]
          }
        }
      } elseif {[get_property [get_pins $pin_name] is_register_clock]} {
        lappend registers [list $pin_name $driver $inverted]
      }
    }
  }
  return [list $parents $registers]
}

# late arrival at slow of each register's rising clock edge, as the clock report reads it
proc eco_arrivals {registers} {
  set arrivals {}
  foreach register $registers {
    lassign $register pin_name driver inverted
    set arrival [get_property [get_pins $pin_name] [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "clock_eco: $pin_name has no clock arrival"
    }
    lappend arrivals $arrival
  }
  return $arrivals
}

proc eco_ancestors {parents cell} {
  set chain {}
  while {$cell ne ""} {
    lappend chain $cell
    set cell [dict get $parents $cell]
  }
  return $chain
}

# worst slew at slow over the loads of a cell's input and output nets, in ps
proc eco_local_slew {name} {
  set worst 0.0
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach load [net_loads $net] {
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      set worst [expr {max($worst, 1000.0 * [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# the slow tree pins far from their drivers, each with a repeater midway. The point goes along the line
# toward the driver, in steps of a tenth, while it falls inside an SRAM's outline
proc repeat_far_clock_pins {bound_ps repeater min_distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [set driver [net_driver $net]] eq ""} {
      continue
    }
    foreach load [net_loads $net] {
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      set slew [expr {1000.0 * [get_property $pin slew_max]}]
      if {$slew > $bound_ps} {
        lappend slow [list $net $driver $load $slew]
      }
    }
  }
  set index 0
  foreach entry $slow {
    lassign $entry net driver load slew
    lassign [$driver getAvgXY] ok dx dy
    lassign [$load getAvgXY] ok lx ly
    set name [[$load getInst] getName]/[[$load getMTerm] getName]
    set distance [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu)}]
    if {$distance < $min_distance} {
      puts [format "clock_eco: %s at %.1f ps is %.0f um from its driver, no repeater" $name $slew $distance]
      continue
    }
    set fraction 0.5
    while {1} {
      set x [expr {round($dx + $fraction * ($lx - $dx))}]
      set y [expr {round($dy + $fraction * ($ly - $dy))}]
      set inside 0
      foreach box $macros {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set inside 1
        }
      }
      if {!$inside || $fraction <= 0.1} {
        break
      }
      set fraction [expr {$fraction - 0.1}]
    }
    insert_buffer -buffer_cell $repeater -load_pins [get_pins $name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_repeat_$index -net_name clock_repeat_net_$index
    set repeated [$load getNet]
    $repeated setSigType CLOCK
    puts [format "clock_eco: %s at %.1f ps, %.0f um from its driver on %s: repeater %s at (%.1f, %.1f)" \
            $name $slew $distance [$net getName] [[[net_driver $repeated] getInst] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr index
  }
  return $index
}

puts "clock_eco: [repeat_far_clock_pins $clock_eco_slew_ps $clock_eco_repeater $clock_eco_repeater_distance]\
  repeaters on long tree wires"
estimate_on_extraction $spef

lassign [eco_clock_tree core_clk] parents registers
set arrivals [eco_arrivals $registers]
set spread_start [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts [format "clock_eco: %d registers, %d tree cells, spread %.4f ns at slow" [llength $registers] \
        [dict size $parents] $spread_start]

# one size up or down the list, or "" at its end
proc eco_next_size {sizes master step} {
  set at [lsearch -exact $sizes $master]
  if {$at < 0 || $at + $step < 0 || $at + $step >= [llength $sizes]} {
    return ""
  }
  return [lindex $sizes [expr {$at + $step}]]
}

set moves 0
set tried [dict create]
while {$moves < $clock_eco_max_moves} {
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set spread [expr {$latest - $earliest}]
  if {$spread <= $clock_eco_spread_goal} {
    break
  }
  set late_cells [dict create]
  set early_cells [dict create]
  foreach register $registers arrival $arrivals {
    set driver [lindex $register 1]
    if {$arrival >= $latest - $clock_eco_window} {
      foreach cell [eco_ancestors $parents $driver] {
        dict set late_cells $cell 1
      }
    }
    if {$arrival <= $earliest + $clock_eco_window} {
      foreach cell [eco_ancestors $parents $driver] {
        dict set early_cells $cell 1
      }
    }
  }
  set candidates {}
  foreach {cells others step} [list $late_cells $early_cells 1 $early_cells $late_cells -1] {
    foreach cell [dict keys $cells] {
      if {[dict exists $others $cell]} {
        continue
      }
      set master [[[$block findInst $cell] getMaster] getName]
      set to [eco_next_size $clock_eco_sizes $master $step]
      if {$to ne "" && ![dict exists $tried $cell/$to]} {
        lappend candidates [list $cell $master $to]
      }
    }
  }
  set best ""
  set best_spread [expr {$spread - $clock_eco_gain}]
  foreach candidate $candidates {
    lassign $candidate cell master to
    set slew_before [eco_local_slew $cell]
    replace_cell [get_cells $cell] $to
    set trial [eco_arrivals $registers]
    set trial_spread [expr {[tcl::mathfunc::max {*}$trial] - [tcl::mathfunc::min {*}$trial]}]
    set slew_after [eco_local_slew $cell]
    # a move that gains too little, or slews past the bound, or breaks a timing guard is not tried again;
    # one that gains less than the best of this round may be tried in the next
    set usable [expr {$trial_spread < $spread - $clock_eco_gain
                      && ($slew_after <= $clock_eco_slew_ps || $slew_after <= $slew_before)}]
    if {$usable && $trial_spread < $best_spread} {
      set setup [sta::worst_slack -max]
      set hold [sta::worst_slack -min]
      if {$setup >= $setup_guard && $hold >= $hold_guard} {
        set best $candidate
        set best_spread $trial_spread
      } else {
        puts [format "clock_eco: %s %s to %s narrows the spread to %.4f ns but takes setup to %.4f, hold to %.4f ns" \
                $cell $master $to $trial_spread $setup $hold]
        set usable 0
      }
    }
    if {!$usable} {
      dict set tried $cell/$to 1
    }
    replace_cell [get_cells $cell] $master
  }
  if {$best eq ""} {
    puts [format "clock_eco: no move narrows the spread of %.4f ns by %.3f ns, of %d tried" $spread \
            $clock_eco_gain [llength $candidates]]
    break
  }
  lassign $best cell master to
  replace_cell [get_cells $cell] $to
  set arrivals [eco_arrivals $registers]
  incr moves
  puts [format "clock_eco: move %d: %s %s to %s, spread %.4f ns (registers %.4f to %.4f ns), setup %.4f, hold %.4f ns" \
          $moves $cell $master $to [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
          [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
          [sta::worst_slack -max] [sta::worst_slack -min]]
}
set spread_end [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts [format "clock_eco: %d moves, spread at slow %.4f to %.4f ns on the extraction" $moves $spread_start $spread_end]

# setup and hold repaired only where the moves left them worse than on the stage's input
estimate_on_extraction $spef
if {[sta::worst_slack -max] < $setup_start} {
  repair_setup_by_sizing clock_eco $spef
  estimate_on_extraction $spef
}
if {[sta::worst_slack -min] < $hold_start} {
  repair_hold_all
}
repair_electrical_passes clock_eco 3
puts "clock_eco: [add_macro_diodes clock_eco all [list legalize_changed $before]] macro diodes placed"
report_worst_slack -max
report_worst_slack -min

# the clock routing stage's layers named for the changed tree nets. They are set after the incremental
# global route has started (open_late_repair), and on run AF clean-ups that named other layers at
# that point laid a detoured tree net the same way to 0.1 um, so they may not take effect
set_routing_layers -signal $min_routing_layer-$route_top_layer -clock Metal5-TopMetal1
route_changed $stage clock_eco $before [dict create]
