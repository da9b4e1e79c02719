source flow/scripts/load.tcl
read_db $build/3_1_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]

# clock of a pin, traced back to its port through buffers and clock gates
set net_clocks [dict create]
proc clock_of {iterm} {
  global net_clocks
  set net [$iterm getNet]
  set path {}
  while {1} {
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName] has no clock"
    }
    if {[dict exists $net_clocks $net]} {
      set clock [dict get $net_clocks $net]
      break
    }
    lappend path $net
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set clock [[lindex $ports 0] getName]
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      error "the clock of [[$iterm getInst] getName] has no driver"
    }
    set inputs {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[[$driver getMaster] getName] in $::scan_exempt_cells} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      error "the clock of [[$iterm getInst] getName] passes [$driver getName], which is not a buffer or clock gate"
    }
  }
  foreach net $path {
    dict set net_clocks $net $clock
  }
  return $clock
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by domain
set scan_masters [dict values $scan_twins]
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set clock [clock_of [$inst findITerm CLK]]
  if {$clock eq $scan_lockup_clock} {
    lappend fabric_flops $inst
  } elseif {$clock eq $scan_main_clock} {
    lappend core_flops $inst
  } else {
    error "[$inst getName] is clocked from $clock"
  }
}
set total [expr {[llength $core_flops] + [llength $fabric_flops]}]
puts "scan flops $total: [llength $core_flops] on $scan_main_clock, [llength $fabric_flops] on $scan_lockup_clock"

# lengths within one flop of each other, the last chain taking the other domain's flops first
set mixed_chain [expr {$scan_chains - 1}]
set quotas [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
  dict set quotas $chain $length
}
dict set quotas $mixed_chain [expr {[dict get $quotas $mixed_chain] - [llength $fabric_flops]}]
if {[dict get $quotas $mixed_chain] < 1} {
  error "[llength $fabric_flops] $scan_lockup_clock flops do not fit one chain"
}

# regions, by halving the core flops along the longer side with the quotas of each half,
# and keeping the mixed chain's share on the side of the other domain's flops
set fabric_x 0.0
set fabric_y 0.0
foreach inst $fabric_flops {
  lassign [centre $inst] x y
  set fabric_x [expr {$fabric_x + double($x) / [llength $fabric_flops]}]
  set fabric_y [expr {$fabric_y + double($y) / [llength $fabric_flops]}]
}
set pending [list [list $core_flops [dict keys $quotas]]]
set regions [dict create]
while {[llength $pending] > 0} {
  lassign [lindex $pending end] flops chains
  set pending [lreplace $pending end end]
  if {[llength $chains] == 1} {
    dict set regions [lindex $chains 0] $flops
    continue
  }
  set points {}
  foreach inst $flops {
    lappend points [concat [centre $inst] [list $inst]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $chains] / 2}]
  set low [lrange $chains 0 [expr {$half - 1}]]
  set high [lrange $chains $half end]
  set median [lindex $points [expr {[llength $points] / 2}] $axis]
  set fabric_side [expr {$axis == 0 ? $fabric_x : $fabric_y}]
  if {($mixed_chain in $low) != ($fabric_side < $median)} {
    lassign [list $high $low] low high
  }
  set low_count 0
  foreach chain $low {
    incr low_count [dict get $quotas $chain]
  }
  set insts [lmap point $points {lindex $point 2}]
  lappend pending [list [lrange $insts 0 [expr {$low_count - 1}]] $low]
  lappend pending [list [lrange $insts $low_count end] $high]
}

# nearest-neighbour walk from a starting point
proc walk {flops x y} {
  set remaining {}
  foreach inst $flops {
    lappend remaining [concat [centre $inst] [list $inst]]
  }
  set order {}
  while {[llength $remaining] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach point $remaining {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $remaining $best] x y inst
    lappend order $inst
    set remaining [lreplace $remaining $best $best]
  }
  return $order
}

proc port_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the same order with its last register that may end a chain or segment moved to its end
proc end_on_allowed {order what} {
  global scan_no_end_pattern
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && ([lindex $order $last] eq "lockup" \
      || [string match $scan_no_end_pattern [plain_name [lindex $order $last]]])} {
    incr last -1
  }
  if {$last < 0} {
    error "$what has no register that may end it"
  }
  return [concat [lreplace $order $last $last] [list [lindex $order $last]]]
}

# order within each chain
set chains [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [port_centre "scan_in\[$chain\]"] x y
  set order {}
  if {$chain == $mixed_chain} {
    set order [walk $fabric_flops $x $y]
    lassign [centre [lindex $order end]] x y
    lappend order lockup
  }
  set order [concat $order [walk [dict get $regions $chain] $x $y]]

  # a synchronizer's first stage may be metastable, so it never drives a scan output, nor the lockup
  # latch, which is a second cell on its output as much as a scan output is (run V)
  if {$chain == $mixed_chain} {
    set latch_at [lsearch -exact $order lockup]
    set segment [end_on_allowed [lrange $order 0 [expr {$latch_at - 1}]] "chain $chain before the lockup latch"]
    set order [concat $segment [lrange $order $latch_at end]]
  }
  dict set chains $chain [end_on_allowed $order "chain $chain"]
}

# lockup latch, open while the fabric clock is low, so it holds the last fabric bit through the high phase
set lockup_latch [odb::dbInst_create $block [$db findMaster $scan_lockup_cell] scan_lockup_latch]
set lockup_tie [odb::dbInst_create $block [$db findMaster [lindex $tie_high 0]] scan_lockup_tie]
set lockup_reset [odb::dbNet_create $block scan_lockup_reset_n]
[$lockup_tie findITerm [lindex $tie_high 1]] connect $lockup_reset
[$lockup_latch findITerm RESET_B] connect $lockup_reset
[$lockup_latch findITerm GATE_N] connect [[$block findBTerm $scan_lockup_clock] getNet]
set last_fabric [lindex $fabric_flops 0]
foreach inst [dict get $chains $mixed_chain] {
  if {$inst eq "lockup"} {
    break
  }
  set last_fabric $inst
}
lassign [$last_fabric getLocation] x y
foreach inst [list $lockup_latch $lockup_tie] {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# stitch, after freeing every scan input from the loop it had since the flops were swapped
foreach inst [concat $core_flops $fabric_flops] {
  [$inst findITerm SCD] disconnect
}
set report [open $build/reports/3_2_scan_chains.txt w]
dict for {chain order} $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach inst $order {
    if {$inst eq "lockup"} {
      [$lockup_latch findITerm D] connect $net
      set net [odb::dbNet_create $block scan_lockup_q]
      [$lockup_latch findITerm Q] connect $net
      puts $report "$chain $position [$lockup_latch getName] lockup"
    } else {
      [$inst findITerm SCD] connect $net
      set net [[$inst findITerm Q] getNet]
      set domain [expr {$inst in $fabric_flops ? $scan_lockup_clock : $scan_main_clock}]
      puts $report "$chain $position [plain_name $inst] $domain"
    }
    incr position
  }

  # the scan output leaves through a buffer beside the last flop, in place of the tie cell
  set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      error "scan_out\[$chain\] also feeds [[$iterm getInst] getName]"
    }
    set tie [$iterm getInst]
    $iterm disconnect
    set connected 0
    foreach other [$tie getITerms] {
      if {[$other isConnected] && [$other getSigType] eq "SIGNAL"} {
        incr connected
      }
    }
    if {$connected == 0} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $scan_output_buffer] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  lassign [[lindex $order end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set flops [llength [lsearch -all -not -exact $order lockup]]
  puts "chain $chain: $flops flops, ends on [plain_name [lindex $order end]]"
}
close $report

write_db $build/3_2_scan_stitch.odb
