# clock slew repair after the tree: the tree builder leaves some long wires whose far loads see a slow
# edge. On run O's tree, rebuilt with 200 um between buffers, two leaf buffers hung at 476 ps on the
# far end of one net, and their 16 registers came 0.38 ns after the median; registers left on trunk
# nets saw up to 375 ps. Each net's slow loads get a buffer of their own, placed at their centre.
proc repair_clock_slew {limit_ps buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$limit_ps / 1000.0}]
  set repairs {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set slow {}
    set sx 0
    set sy 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > $limit} {
        lappend slow [get_full_name $pin]
        lassign [$iterm getAvgXY] ok x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    if {[llength $slow] > 0} {
      set count [llength $slow]
      lappend repairs [list [$net getName] $slow [expr {double($sx) / $count / $dbu}] [expr {double($sy) / $count / $dbu}]]
    }
  }
  set index 0
  foreach repair $repairs {
    lassign $repair net pins x y
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pins] -location [list $x $y] \
      -buffer_name clock_slew_$index -net_name clock_slew_net_$index
    puts [format "clock slew: %s, %d loads over %.0f ps, buffered at (%.1f, %.1f)" $net [llength $pins] $limit_ps $x $y]
    incr index
  }
  puts "clock slew: [llength $repairs] nets repaired"
  return [llength $repairs]
}
