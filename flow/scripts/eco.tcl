source flow/scripts/load.tcl
source flow/scripts/routing.tcl
source flow/scripts/repair.tcl
source flow/clock_settings.tcl
source flow/route_settings.tcl
source flow/finish_settings.tcl
source flow/eco_settings.tcl
open_routed $::env(ECO_INPUT)

set block [ord::get_db_block]
set before [cell_snapshot]

read_corner_spefs [file rootname $::env(ECO_INPUT)].spef
report_worst_slack -max
report_worst_slack -min
report_tns

remove_fillers
global_route -start_incremental

# the tree builder leaves a few registers on trunk nets, where they see the trunk's whole wire. One whose
# clock slew comes near the limit moves to the nearest buffer on its trunk that has room (run I2: one pin
# at 223 ps at typical against 150).
set slew_bound [expr {0.9 * [dict get $clock_slew_limit_ps slow] / 1000.0}]
set rewired [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  foreach iterm $registers {
    set inst [$iterm getInst]
    set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
    if {$slew <= $slew_bound} {
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    foreach buffer $buffers {
      set leaf [[$buffer findITerm X] getNet]
      if {[llength [$leaf getITerms]] > 8} {
        continue
      }
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "eco: [$inst getName] clock slew [format %.3f $slew] ns, no buffer with room on [$net getName]"
      continue
    }
    puts "eco: [$inst getName] clock slew [format %.3f $slew] ns, from [$net getName] to [$best getName]"
    $iterm disconnect
    $iterm connect $best
    dict set rewired [$net getName] $net
    dict set rewired [$best getName] $best
  }
}

# the global routes' estimate serves the nets that the repair changes, and the extracted parasitics
# every other net. With parasitics from the SPEF alone the repair could not buffer a net (RSZ-0075)
# and stopped at -1.02 ns (run L). A placement estimate conflicts with the incremental global route,
# and any estimate with the clock sinks' moves above (EST-0104), so it comes after them.
estimate_parasitics -global_routing
read_corner_spefs [file rootname $::env(ECO_INPUT)].spef

# slew and capacitance first (run I2: 79 slew and 9 capacitance misses after routing), then setup
# with a margin, since two SRAM address pins missed the slew limit by 14% after run N's routed repair
# a pass's fanout repair splits nets that antenna diodes load, and only the next pass sees the slew of a
# new buffer that is too weak for its wire (run P: a buf_1 at 0.90 ns across 370 um into two SRAM
# address pins after the first pass, 0.24 ns after a second)
for {set pass 1} {$pass <= 3} {incr pass} {
  repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin \
    -max_utilization $repair_max_utilization
  set misses [electrical_misses]
  puts "eco: electrical pass $pass leaves $misses slew and capacitance misses"
  if {$misses == 0} {
    break
  }
}
# on run N's routed database the setup repair stopped on a net whose global route reached one of its
# two pins (RSZ-0074), after the incremental route had failed to restore the guides of nets whose pins
# the repair had swapped or cloned (GRT-0304). Without pin swaps and gate cloning the same repair on the
# same database ran to its end (-1.00 -> -0.91 ns, 143 cells resized, 98 buffers). A stop is still
# reported, and the electrical and hold repairs go on. On run S's routed database the first buffer
# removal stopped the repair before any move (GRT-0013: the incremental global route held no route for
# a net that the electrical pass had just made), so the routed repair removes no buffer
#
# On run AA's routed database the incremental route could not restore the global routes of 11 nets
# from their guides (GRT-0304: a pin that straddles a global-route cell's edge not covered), and a
# fresh global route of the whole block gave the same 11. The setup repair stopped at its first move
# on one of them (RSZ-0074) and left -0.55 ns unrepaired. When the repair stops so, it runs again with
# the placement estimate for the nets that it changes, as the last repair and the last ECO do, and
# the extraction for every other net.
set repair_command {repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -setup_margin $eco_setup_margin -max_utilization $repair_max_utilization -max_iterations $eco_max_iterations}
if {[catch $repair_command message]} {
  puts "eco: setup repair stopped: $message"
  estimate_parasitics -placement
  read_corner_spefs [file rootname $::env(ECO_INPUT)].spef
  report_worst_slack -max
  if {[catch $repair_command message]} {
    puts "eco: setup repair on the placement estimate stopped: $message"
  } else {
    puts "eco: setup repair on the placement estimate ended"
  }
}
repair_hold_with_scan

# the scan inputs carry no hold check in func, but shift checks them at the same port timing (run I2
# missed it by 42 ps at fast on scan_in[3]), so they are repaired here with that check restored
unset_path_exceptions -hold -from [get_ports scan_in*]
repair_hold_with_scan
set_false_path -hold -from [get_ports scan_in*]

route_changed 5_3_eco eco $before $rewired
