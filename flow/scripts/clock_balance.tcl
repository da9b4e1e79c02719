# clock arrival balance after the tree: the builder balances the gated trees against the free registers
# by whole buffer levels, and on run Q's placement the register arrivals at slow spread over 0.64 ns
# before routing, in steps between the gated domains and between branches. Every tree cell whose whole
# subtree ends early by at least one step gets that many buffers ahead of its clock input, from the root
# down, so that every subtree ends within one step below the target arrival

proc is_clock_tree_cell {inst} {
  return [regexp {^sg13g2_(buf_|inv_|dlygate|s?lgcp)} [[$inst getMaster] getName]]
}

# the tree cells on a net, each as {cell input output_net}
proc clock_tree_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![is_clock_tree_cell $inst]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend cells [list $inst $iterm [$other getNet]]
      }
    }
  }
  return $cells
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![is_clock_tree_cell [$iterm getInst]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc clock_pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# latest sink arrival below each net of the tree
proc latest_arrivals {net latest} {
  upvar $latest result
  set worst -1.0
  foreach iterm [clock_sinks $net] {
    set arrival [clock_pin_arrival $iterm]
    dict set result [$iterm getInst]/[[$iterm getMTerm] getName] $arrival
    set worst [expr {max($worst, $arrival)}]
  }
  foreach cell [clock_tree_cells $net] {
    set worst [expr {max($worst, [latest_arrivals [lindex $cell 2] result])}]
  }
  dict set result [$net getName] $worst
  return $worst
}

proc clock_nets_below {net} {
  set nets [list $net]
  foreach cell [clock_tree_cells $net] {
    lappend nets {*}[clock_nets_below [lindex $cell 2]]
  }
  return $nets
}

# a chain of balance buffers in front of one clock input, placed at its cell
proc pad_clock_input {iterm buffers count} {
  upvar $count inserted
  global clock_balance_buffer
  set inst [$iterm getInst]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $buffers} {incr i} {
    set name clock_balance_$inserted
    insert_buffer -buffer_cell $clock_balance_buffer \
      -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    [$iterm getNet] setSigType CLOCK
    incr inserted
  }
}

# one pass from the root, each cell judged with the delay already added above it
proc balance_below {net target step added latest count} {
  upvar $latest arrivals
  upvar $count inserted
  foreach cell [clock_tree_cells $net] {
    lassign $cell inst input output
    set late [dict get $arrivals [$output getName]]
    if {$late < 0} {
      continue
    }
    set buffers [expr {max(0, int(floor(($target - $late - $added) / $step)))}]
    pad_clock_input $input $buffers inserted
    balance_below $output $target $step [expr {$added + $buffers * $step}] arrivals inserted
  }

  # registers straight on a tree net, each on its own, from their arrivals before this pass
  foreach iterm [clock_sinks $net] {
    set arrival [dict get $arrivals [$iterm getInst]/[[$iterm getMTerm] getName]]
    set buffers [expr {max(0, int(floor(($target - $arrival - $added) / $step)))}]
    pad_clock_input $iterm $buffers inserted
  }
}

# register arrivals of the clock at its port, sorted
proc register_arrivals {clock_port} {
  set arrivals {}
  foreach net [clock_nets_below [[[ord::get_db_block] findBTerm $clock_port] getNet]] {
    foreach iterm [clock_sinks $net] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend arrivals [clock_pin_arrival $iterm]
      }
    }
  }
  return [lsort -real $arrivals]
}

# the target is a quantile of the register arrivals, so a few late registers do not set it
proc clock_balance_target {clock_port quantile} {
  set arrivals [register_arrivals $clock_port]
  return [lindex $arrivals [expr {int($quantile * ([llength $arrivals] - 1))}]]
}

proc balance_clock {clock_port target step} {
  set arrivals [register_arrivals $clock_port]
  set root [[[ord::get_db_block] findBTerm $clock_port] getNet]
  set latest [dict create]
  latest_arrivals $root latest
  set inserted 0
  balance_below $root $target $step 0.0 latest inserted
  puts [format "clock balance: %s, %d buffers toward %.3f ns, registers %.3f to %.3f ns before" \
    $clock_port $inserted $target [lindex $arrivals 0] [lindex $arrivals end]]
  return $inserted
}

# the tree builder can leave a net with more loads than the kit's fanout limit (run T: its fabric_clk
# root net drove 11 subtrees), so the loads of such a net are split, along the longer side of their
# spread, into groups behind buffers of their own at each group's centre, before the slew repair and
# the arrival balance, which then count the new level
proc split_clock_fanout {limit buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set splits {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] > $limit} {
      lappend splits [list $net $loads]
    }
  }
  set index 0
  foreach split $splits {
    lassign $split net loads
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set count [llength $loads]
    for {set first 0} {$first < $count} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set pins {}
      set sx 0.0
      set sy 0.0
      foreach load $group {
        lassign $load iterm x y
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set location [list [expr {$sx / [llength $group] / $dbu}] [expr {$sy / [llength $group] / $dbu}]]
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location \
        -buffer_name clock_split_$index -net_name clock_split_net_$index
      [[lindex $group 0 0] getNet] setSigType CLOCK
      incr index
    }
    puts [format "clock fanout: %s, %d loads split into %d groups" [$net getName] $count $groups]
  }
  puts "clock fanout: [llength $splits] nets split"
  return [llength $splits]
}

# clock nets whose loads, antenna diodes aside, pass the kit's fanout limit: one line each, and the count
proc clock_fanout_misses {limit report} {
  set misses {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {$loads > $limit} {
      lappend misses [format "%s %d" [$net getName] $loads]
    }
  }
  set handle [open $report w]
  puts $handle "clock nets over a fanout of $limit: [llength $misses]"
  foreach line $misses {
    puts $handle $line
  }
  close $handle
  return [llength $misses]
}
