source flow/scripts/load.tcl
source flow/slices_settings.tcl
read_db $build/2_2_scan_replace.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lanes $::env(LANES)

# registers by name, without the escapes that the database adds
set registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.+)\[([0-9]+)\]\$[^$]*$} $name -> base index]} {
    dict lappend registers $base [list $index $inst]
  } else {
    dict lappend registers [lindex [split $name \$] 0] [list 0 $inst]
  }
}

proc glob_pattern {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# whether logic joins a register's data input to a register matching the pattern (from), or its
# output to one (to)
proc linked {inst pattern direction} {
  set pattern [glob_pattern $pattern]
  if {$direction eq "from"} {
    set nets [list [[$inst findITerm D] getNet]]
  } else {
    set nets [list [[$inst findITerm Q] getNet]]
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst} {
        continue
      }
      if {$direction eq "from" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
        continue
      }
      if {[[$other getMaster] isSequential]} {
        if {[string match $pattern [string map {\\ {}} [$other getName]]]} {
          return 1
        }
        continue
      }
      foreach next [$other getITerms] {
        if {$direction eq "from" ? [$next isInputSignal] : [$next isOutputSignal]} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return 0
}

# the bits that one entry of the settings names, as {index instance} in index order
proc find_bits {entry lane} {
  global registers
  set entry [string map [list %L $lane] $entry]
  set name [lindex $entry 0]
  set options [dict merge {-from {}} [lrange $entry 1 end]]
  if {[string match {*\[\]} $name]} {
    set name [string range $name 0 end-2]
  }
  set bits {}
  foreach base [lsort -dictionary [dict keys $registers [glob_pattern $name]]] {
    foreach bit [lsort -integer -index 0 [dict get $registers $base]] {
      if {[dict get $options -from] eq "" || [linked [lindex $bit 1] [dict get $options -from] from]} {
        lappend bits $bit
      }
    }
  }
  if {[llength $bits] == 0} {
    error "no register matches $entry"
  }
  return $bits
}

proc cell_area {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# area of registers and of the logic that feeds them, each cell counted once over all groups
set claimed [dict create]
proc cone_area {insts} {
  global claimed
  set area 0.0
  set nets {}
  foreach inst $insts {
    set area [expr {$area + [cell_area $inst]}]
    lappend nets [[$inst findITerm D] getNet]
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal] || [[$driver getMaster] isSequential] || [dict exists $claimed $driver]} {
        continue
      }
      dict set claimed $driver 1
      set area [expr {$area + [cell_area $driver]}]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $area
}

# rows, as segments by height
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set first_row [lindex [$block getRows] 0]
set site_width [$first_row getSpacing]
set row_height [[$first_row getSite] getHeight]
set gap [expr {$slice_gap_sites * $site_width}]
set occupied [dict create]
set placed {}

# a sliced register goes to the free legal site nearest its target, clear of other sliced registers by the gap
proc place_register {inst group x y} {
  global rows row_ys site_width row_height gap occupied placed
  set width [[$inst getMaster] getWidth]
  set count [llength $row_ys]
  set below -1
  while {$below < $count - 1 && [lindex $row_ys [expr {$below + 1}]] <= $y} {
    incr below
  }
  set above [expr {$below + 1}]
  set best_cost inf
  while {$below >= 0 || $above < $count} {
    if {$above >= $count || ($below >= 0 && $y - [lindex $row_ys $below] <= [lindex $row_ys $above] - $y)} {
      set row_y [lindex $row_ys $below]
      incr below -1
    } else {
      set row_y [lindex $row_ys $above]
      incr above
    }
    set row_cost [expr {abs($row_y - $y)}]
    if {$row_cost >= $best_cost} {
      break
    }
    set taken {}
    if {[dict exists $occupied $row_y]} {
      set taken [lsort -integer -index 0 [dict get $occupied $row_y]]
    }
    foreach segment [dict get $rows $row_y] {
      lassign $segment segment_x0 segment_x1 orient
      set free_x0 $segment_x0
      foreach interval [concat $taken [list [list [expr {$segment_x1 + $gap}] [expr {$segment_x1 + $gap}]]]] {
        lassign $interval taken_x0 taken_x1
        set free_x1 [expr {min($taken_x0 - $gap, $segment_x1)}]
        set low [expr {$segment_x0 + int(ceil(double($free_x0 - $segment_x0) / $site_width)) * $site_width}]
        set high [expr {$segment_x0 + int(floor(double($free_x1 - $width - $segment_x0) / $site_width)) * $site_width}]
        if {$low <= $high} {
          set site_x [expr {$segment_x0 + round(double($x - $segment_x0) / $site_width) * $site_width}]
          set site_x [expr {min(max($site_x, $low), $high)}]
          set cost [expr {$row_cost + abs($site_x - $x)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $site_x $row_y $orient]
          }
        }
        set free_x0 [expr {max($free_x0, $taken_x1 + $gap)}]
      }
    }
  }
  if {$best_cost == inf} {
    error "no free site for [$inst getName]"
  }
  lassign $best site_x row_y orient
  dict lappend occupied $row_y [list $site_x [expr {$site_x + $width}]]
  $inst setOrient $orient
  $inst setLocation $site_x $row_y
  $inst setPlacementStatus FIRM
  odb::dbIntProperty_create $inst slice_x $site_x
  odb::dbIntProperty_create $inst slice_y $row_y
  odb::dbStringProperty_create $inst slice_group $group
  lappend placed [list $group [$inst getName] $site_x $row_y]
}

# read registers first, since their rows beside the pins are the scarcest
foreach {group macro_name entry} $slice_read_groups {
  set macro [$block findInst $macro_name]
  if {$macro eq "NULL"} {
    error "no macro $macro_name"
  }
  set macro_box [$macro getBBox]
  set macro_middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
  foreach bit [find_bits $entry 0] {
    lassign $bit index inst
    set pin [$macro findITerm "A_DOUT\[$index\]"]
    if {$pin eq "NULL"} {
      error "$macro_name has no pin A_DOUT\[$index\] for [$inst getName]"
    }
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
    if {[$pin_box yMin] < $macro_middle} {
      set y [expr {[$macro_box yMin] - $row_height}]
    } else {
      set y [$macro_box yMax]
    }
    place_register $inst $group $x $y
  }
}

# centre column, between the input pair and the survivor column
set halo [expr {round($macro_halo * $dbu)}]
set input_boxes {}
set survivor_x0 {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match u_input_buffer.* [$inst getName]]} {
    lappend input_boxes [$inst getBBox]
  } elseif {[string match u_survivor_store.* [$inst getName]]} {
    lappend survivor_x0 [[$inst getBBox] xMin]
  }
}
if {[llength $input_boxes] != 2 || [llength $survivor_x0] == 0} {
  error "expected the input pair and the survivor column"
}
set column_x0 [expr {max([[lindex $input_boxes 0] xMax], [[lindex $input_boxes 1] xMax]) + $halo}]
set column_x1 [expr {[tcl::mathfunc::min {*}$survivor_x0] - $halo}]
set column_width [expr {$column_x1 - $column_x0}]
set core [$block getCoreArea]
set channel_middle [expr {(min([[lindex $input_boxes 0] yMax], [[lindex $input_boxes 1] yMax]) \
  + max([[lindex $input_boxes 0] yMin], [[lindex $input_boxes 1] yMin])) / 2}]

# state bank
set bank_columns [dict create]
set bank_insts {}
foreach entries [list $slice_state_metric $slice_state_history] {
  set order 0
  foreach entry $entries {
    foreach bit [find_bits $entry 0] {
      lassign $bit index inst
      dict lappend bank_columns "$order/[expr {$index / $slice_state_bits}]" $inst
      lappend bank_insts $inst
    }
    incr order
  }
}
set side_columns [dict create north {} south {}]
dict for {key insts} $bank_columns {
  set reader ""
  for {set lane 0} {$lane < $lanes} {incr lane} {
    if {[linked [lindex $insts 0] [string map [list %L $lane] $slice_lane_first_stage] to]} {
      set reader $lane
      break
    }
  }
  if {$reader eq ""} {
    error "no lane reads the state register [[lindex $insts 0] getName]"
  }
  dict lappend side_columns [expr {$reader % 2 ? "south" : "north"}] $insts
}
set column_bits [expr {2 * $slice_state_bits}]
set bank_area [cone_area $bank_insts]
set half_rows [expr {max($column_bits, round($bank_area / ($column_width / double($dbu)) / $slice_density \
  / 2 / ($row_height / double($dbu))))}]
set bank_step [expr {max(1, min($slice_max_row_step, $half_rows / $column_bits))}]
set bank_middle [lindex $row_ys 0]
foreach row_y $row_ys {
  if {abs($row_y - $channel_middle) < abs($bank_middle - $channel_middle)} {
    set bank_middle $row_y
  }
}
set bank_y0 [expr {$bank_middle - $half_rows * $row_height}]
set bank_y1 [expr {$bank_middle + $half_rows * $row_height}]
puts [format "state bank: %.0f um2 with its logic, band %.1f um high, one register every %d rows" \
  $bank_area [expr {($bank_y1 - $bank_y0) / double($dbu)}] $bank_step]
foreach side {north south} {
  set columns [dict get $side_columns $side]
  set count [llength $columns]
  set column 0
  foreach insts $columns {
    set x [expr {$column_x0 + round(($column + 0.5) * $column_width / $count) \
      - [[[lindex $insts 0] getMaster] getWidth] / 2}]
    set bit 0
    foreach inst $insts {
      if {$side eq "north"} {
        set y [expr {$bank_middle + $bit * $bank_step * $row_height}]
      } else {
        set y [expr {$bank_middle - ($bit + 1) * $bank_step * $row_height}]
      }
      place_register $inst state_bank $x $y
      incr bit
    }
    incr column
  }
}

# lanes, even ones north of the bank and odd ones south, stages in columns from west to east
set north_lanes [expr {($lanes + 1) / 2}]
set south_lanes [expr {$lanes / 2}]
set north_height [expr {([$core yMax] - $bank_y1) / $north_lanes}]
set south_height [expr {$south_lanes > 0 ? ($bank_y0 - [$core yMin]) / $south_lanes : 0}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set tier [expr {$lane / 2}]
  if {$lane % 2 == 0} {
    set height $north_height
    set lane_y0 [expr {$bank_y1 + $tier * $height}]
  } else {
    set height $south_height
    set lane_y0 [expr {$bank_y0 - ($tier + 1) * $height}]
  }
  set lane_rows [expr {$height / $row_height}]

  set stage_bits {}
  set stage_areas {}
  foreach {stage entries} $slice_lane_stages {
    set insts {}
    foreach entry $entries {
      foreach bit [find_bits $entry $lane] {
        lappend insts [lindex $bit 1]
      }
    }
    lappend stage_bits $insts
    lappend stage_areas [cone_area $insts]
  }
  set total_area [expr [join $stage_areas +]]
  set region_area [expr {double($column_width) * $height / $dbu / $dbu}]
  puts [format "lane %d: %.0f um2 of registers and logic, %.0f um2 at density %.2f in a region of %.0f um2" \
    $lane $total_area [expr {$total_area / $slice_density}] $slice_density $region_area]

  # each strip holds its columns, and the rest of the width follows the area
  set capacity [expr {max(1, $lane_rows / $slice_row_step)}]
  set column_counts {}
  set spare_width $column_width
  foreach insts $stage_bits {
    set column_count [expr {([llength $insts] + $capacity - 1) / $capacity}]
    lappend column_counts $column_count
    set pitch [expr {[[[lindex $insts 0] getMaster] getWidth] + 2 * $gap}]
    set spare_width [expr {$spare_width - $column_count * $pitch}]
  }
  set spare_width [expr {max(0, $spare_width)}]

  set strip_x0 $column_x0
  foreach {stage entries} $slice_lane_stages insts $stage_bits area $stage_areas column_count $column_counts {
    set pitch [expr {[[[lindex $insts 0] getMaster] getWidth] + 2 * $gap}]
    set strip_width [expr {$column_count * $pitch + $spare_width * $area / $total_area}]
    set per_column [expr {([llength $insts] + $column_count - 1) / $column_count}]
    set step [expr {max(1, min($slice_max_row_step, $lane_rows / $per_column))}]
    puts [format "  %s: %d registers, %.0f um2, strip %.1f um, %d columns, one register every %d rows" \
      $stage [llength $insts] $area [expr {$strip_width / $dbu}] $column_count $step]
    for {set column 0} {$column < $column_count} {incr column} {
      set bits [lrange $insts [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
      set width [[[lindex $bits 0] getMaster] getWidth]
      set x [expr {round($strip_x0 + ($column + 1) * $strip_width / $column_count) - $width - $gap}]
      set bit 0
      foreach inst $bits {
        if {$lane % 2 == 0} {
          set y [expr {$lane_y0 + $bit * $step * $row_height}]
        } else {
          set y [expr {$lane_y0 + $height - ($bit + 1) * $step * $row_height}]
        }
        place_register $inst "lane$lane.$stage" $x $y
        incr bit
      }
    }
    set strip_x0 [expr {$strip_x0 + $strip_width}]
  }
}

# scripted sites, for the check after placement and after every ECO
odb::dbIntProperty_create $block slice_count [llength $placed]
set report [open $build/reports/2_3_slices.txt w]
foreach line $placed {
  lassign $line group name x y
  puts $report [format "%s %s %.2f %.2f" $group $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report
set groups [dict create]
foreach line $placed {
  dict incr groups [lindex $line 0]
}
dict for {group count} $groups {
  puts "$group $count"
}
puts "sliced registers [llength $placed]"

write_db $build/2_3_slices.odb
