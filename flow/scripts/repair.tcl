# setup repair can string dozens of rebuffer cells on one side path and then stop on it:
# strip every chain of them and repair again by sizing alone
proc strip_rebuffer_chains {margin} {
  global repair_max_utilization
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    foreach load [[$output getNet] getITerms] {
      if {$load ne $output && [string match rebuffer* [[$load getInst] getName]]} {
        lappend chained [$inst getName]
        break
      }
    }
  }
  puts "rebuffer chain cells: [llength $chained]"
  # remove_buffers with no names strips every buffer, the clock tree too
  if {[llength $chained] == 0} {
    return
  }
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $margin -max_utilization $repair_max_utilization -skip_buffering
}

# hold repair with scan_en free, so that the shift paths between neighbouring flops are repaired on the
# same tree as the functional ones
proc repair_hold_with_scan {} {
  global hold_margin repair_max_utilization
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
  set_case_analysis 0 [get_ports scan_en]
}

# gates that the kit offers in one drive strength only (o21ai, xor2, xnor2 and a few more), which sizing
# cannot help, get a buffer beside them wherever their output slews past the limit
proc buffer_single_drive_outputs {slew_limit buffer_cell} {
  set sizes [dict create]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(sg13g2_.*)_[0-9]+$} [$master getName] -> family]} {
        dict lappend sizes $family [$master getName]
      }
    }
  }
  set single {}
  dict for {family masters} $sizes {
    set master [[ord::get_db] findMaster [lindex $masters 0]]
    if {[llength $masters] == 1 && ![$master isSequential] && ![regexp {dlygate|lgcp} $family]} {
      lappend single [lindex $masters 0]
    }
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slow {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $single} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
          && [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max] > $slew_limit} {
        lappend slow [list $inst [$iterm getNet]]
      }
    }
  }
  set index 0
  foreach entry $slow {
    lassign $entry inst net
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name single_drive_$index -net_name single_drive_net_$index
    incr index
  }
  puts "single-drive outputs over [format %.2f $slew_limit] ns buffered: $index"
  return $index
}

# cells on failing setup paths whose outputs slew past a bound take a larger size of their own family:
# run V's worst path ran through three sg13g2_buf_1 of one fanout tree at 0.70 to 0.95 ns each, which
# no repair changed, since sizing one of them alone loads the one before it more. A buffer or inverter
# goes up four sizes' worth of drive (1 to 4, 2 to 8, 4 to 16), any other cell to its next size
proc upsize_slow_path_cells {slack_bound slew_bound max_endpoints} {
  set sizes [dict create]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(sg13g2_.*)_([0-9]+)$} [$master getName] -> family size]} {
        dict lappend sizes $family $size
      }
    }
  }
  # pins of every path first: a path's objects do not outlive later timing queries
  set pins {}
  foreach path [find_timing_paths -path_delay max -group_path_count $max_endpoints -endpoint_path_count 1 \
                  -slack_max $slack_bound] {
    foreach point [get_property $path points] {
      lappend pins [get_full_name [get_property $point pin]]
    }
  }
  set chosen [dict create]
  foreach name [lsort -unique $pins] {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {![regexp {^(sg13g2_.*)_([0-9]+)$} $master -> family size] || [dict exists $chosen [get_full_name $cell]]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[llength $net] == 0 || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew <= $slew_bound} {
      continue
    }
    set larger [lsort -integer [lmap candidate [dict get $sizes $family] {expr {$candidate > $size ? $candidate : [continue]}}]]
    if {[llength $larger] == 0} {
      continue
    }
    set target [lindex $larger 0]
    if {[regexp {^sg13g2_(buf|inv)$} $family]} {
      foreach candidate $larger {
        if {$candidate <= 4 * $size} {
          set target $candidate
        }
      }
    }
    dict set chosen [get_full_name $cell] [list $master ${family}_$target $slew]
  }
  dict for {name change} $chosen {
    lassign $change from to slew
    replace_cell [get_cells $name] $to
    puts [format "upsize: %s %s to %s (output slew %.3f ns)" $name $from $to $slew]
  }
  return [dict size $chosen]
}
