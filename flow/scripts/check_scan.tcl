source flow/scripts/load.tcl
set stage $::env(STAGE)
read_db $build/$stage.odb

set block [ord::get_db_block]
set failures {}
set scan_masters [dict values $scan_twins]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# inversion of a cell that may stand in a scan or clock path, or "" for any other cell
proc path_inversion {inst} {
  global scan_path_cells
  foreach {pattern inverts} $scan_path_cells {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return $inverts
    }
  }
  return ""
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# port and inversion at the root of a pin's net, back through path cells and clock gates
set net_sources [dict create]
proc source_of {iterm} {
  global net_sources scan_masters
  set net [$iterm getNet]
  set path {}
  set result ""
  for {set depth 0} {$depth < 100 && $result eq ""} {incr depth} {
    if {$net eq "NULL"} {
      set result [list "" 0]
    } elseif {[dict exists $net_sources $net]} {
      set result [dict get $net_sources $net]
    } elseif {[llength [$net getBTerms]] > 0} {
      set result [list [plain_name [lindex [$net getBTerms] 0]] 0]
    } else {
      set drivers [lmap candidate [$net getITerms] {
        if {![$candidate isOutputSignal]} continue
        set candidate
      }]
      if {[llength $drivers] == 1} {
        set driver [[lindex $drivers 0] getInst]
        set cell_inversion [path_inversion $driver]
      }
      if {[llength $drivers] != 1} {
        set result [list "" 0]
      } elseif {[$driver findITerm CLK] ne "NULL" && [[$driver getMaster] getName] ni $scan_masters} {
        lappend path [list $net 0]
        set net [[$driver findITerm CLK] getNet]
      } elseif {$cell_inversion ne ""} {
        lappend path [list $net $cell_inversion]
        set net [[lindex [signal_pins $driver input] 0] getNet]
      } else {
        set result [list "[plain_name $driver] ([[$driver getMaster] getName])" 0]
      }
    }
  }
  if {$result eq ""} {
    set result [list "" 0]
  }

  # each net on the way gets the root and its own inversion from it
  lassign $result port inversion
  foreach step [lreverse $path] {
    lassign $step net cell_inversion
    set inversion [expr {$inversion ^ $cell_inversion}]
    dict set net_sources $net [list $port $inversion]
  }
  return [list $port $inversion]
}

# scan inputs, latch inputs and scan ports that a net reaches through path cells
proc scan_sinks {net} {
  set sinks {}
  set nets [list [list $net 0]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    lassign [lindex $nets end] net inversion
    set nets [lreplace $nets end end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [plain_name $bterm]]} {
        lappend sinks [list port [plain_name $bterm] $inversion]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD" && $master in $::scan_masters} {
        lappend sinks [list flop $inst $inversion]
      } elseif {$pin eq "D" && $master eq $::scan_lockup_cell} {
        lappend sinks [list latch $inst $inversion]
      } elseif {[path_inversion $inst] ne ""} {
        set output [lindex [signal_pins $inst output] 0]
        lappend nets [list [$output getNet] [expr {$inversion ^ [path_inversion $inst]}]]
      }
    }
  }
  return $sinks
}

# registers
set scan_flops [dict create]
set latches {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$master getName] in $scan_exempt_cells} {
    continue
  }
  if {[$master getName] in $scan_masters} {
    dict set scan_flops $inst ""
  } elseif {[$master getName] eq $scan_lockup_cell} {
    lappend latches $inst
  } else {
    lappend failures "[plain_name $inst] is a [$master getName], not a scan flop"
  }
}

# enables and clocks
foreach inst [dict keys $scan_flops] {
  lassign [source_of [$inst findITerm SCE]] port inversion
  if {$port ne "scan_en" || $inversion} {
    lappend failures "[plain_name $inst] takes its scan enable from [expr {$port eq {} ? {nothing} : $port}]"
  }
  lassign [source_of [$inst findITerm CLK]] port inversion
  if {$port ni [list $scan_main_clock $scan_lockup_clock] || $inversion} {
    lappend failures "[plain_name $inst] is clocked from [expr {$port eq {} ? {nothing} : $port}]"
  }
  dict set scan_flops $inst $port
}
if {[llength $latches] != 1} {
  lappend failures "[llength $latches] lockup latches, expected one"
}
foreach latch $latches {
  lassign [source_of [$latch findITerm GATE_N]] port inversion
  if {$port ne $scan_lockup_clock || $inversion} {
    lappend failures "[plain_name $latch] opens on [expr {$port eq {} ? {nothing} : $port}], not on $scan_lockup_clock low"
  }
  set reset_net [[$latch findITerm RESET_B] getNet]
  set tied 0
  if {$reset_net ne "NULL"} {
    foreach iterm [$reset_net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq [lindex $tie_high 0]} {
        set tied 1
      }
    }
  }
  if {!$tied} {
    lappend failures "[plain_name $latch] has its reset free"
  }
}

# chains, traced from each scan input
set scan_inputs [llength [lmap bterm [$block getBTerms] {
  if {![string match {scan_in*} [plain_name $bterm]]} continue
  set bterm
}]]
if {$scan_inputs != $scan_chains} {
  lappend failures "$scan_inputs scan inputs, expected $scan_chains chains"
}
set lengths {}
set on_chain [dict create]
set mixed_chain [expr {$scan_chains - 1}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    lappend failures "no port scan_in\[$chain\]"
    lappend lengths 0
    continue
  }
  set net [$port getNet]
  set flops 0
  set domains {}
  set last ""
  set ended 0
  for {set step 0} {$step <= [dict size $scan_flops] + 1} {incr step} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set position [expr {$last eq "" ? "scan_in\[$chain\]" : [plain_name $last]}]
      lappend failures "chain $chain forks or breaks after $position: [llength $sinks] scan loads"
      break
    }
    lassign [lindex $sinks 0] kind target inversion
    if {$inversion} {
      lappend failures "chain $chain inverts before [expr {$kind eq {port} ? $target : [plain_name $target]}]"
    }
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        lappend failures "chain $chain ends on $target"
      }
      set ended 1
      break
    }
    if {[dict exists $on_chain $target]} {
      lappend failures "chain $chain meets [plain_name $target] again, already on chain [dict get $on_chain $target]"
      break
    }
    dict set on_chain $target $chain
    if {$kind eq "latch"} {
      # the latch is a second cell on the first stage's output as much as a scan output is (run V)
      if {$last ne "" && [string match $scan_no_end_pattern [plain_name $last]]} {
        lappend failures "chain $chain feeds the lockup latch from the synchronizer stage [plain_name $last]"
      }
      lappend domains lockup
    } else {
      lappend domains [dict get $scan_flops $target]
      incr flops
      set last $target
    }
    set net [[$target findITerm Q] getNet]
  }
  lappend lengths $flops
  if {!$ended} {
    continue
  }

  # the mixed chain runs from the lockup clock's flops through the latch into the main clock's flops
  set pattern [lsort -unique $domains]
  if {$chain == $mixed_chain} {
    set latch_at [lsearch -exact $domains lockup]
    set before [lsort -unique [lrange $domains 0 [expr {$latch_at - 1}]]]
    set after [lsort -unique [lrange $domains [expr {$latch_at + 1}] end]]
    if {$latch_at < 1 || $before ne [list $scan_lockup_clock] || $after ne [list $scan_main_clock]} {
      lappend failures "chain $chain does not run from $scan_lockup_clock through the lockup latch into $scan_main_clock"
    }
  } elseif {$pattern ne [list $scan_main_clock]} {
    lappend failures "chain $chain holds [join $pattern {, }]"
  }
  if {$last ne "" && [string match $scan_no_end_pattern [plain_name $last]]} {
    lappend failures "chain $chain ends on the synchronizer stage [plain_name $last]"
  }
  puts "chain $chain: $flops flops, ends on [expr {$last eq {} ? {nothing} : [plain_name $last]}]"
}

# coverage and balance
foreach inst [concat [dict keys $scan_flops] $latches] {
  if {![dict exists $on_chain $inst]} {
    lappend failures "[plain_name $inst] is on no chain"
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
if {$spread > $scan_balance_pct} {
  lappend failures [format "chains differ by %.2f%%, more than %s%%" $spread $scan_balance_pct]
}
puts [format "scan: %d chains, %d flops, %d to %d flops a chain (%.2f%%), %d lockup latch" \
  $scan_chains [dict size $scan_flops] $shortest $longest $spread [llength $latches]]

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  if {[llength $failures] > 50} {
    puts "FAIL and [expr {[llength $failures] - 50}] more"
  }
  exit 1
}
puts "scan check passed"
