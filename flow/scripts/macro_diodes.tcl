# antenna diodes at the SRAMs' edges. The abstract of an SRAM gives each input's gate area and only part
# of the metal inside it, so the router's antenna check cannot see the whole antenna of a net that
# crosses an SRAM's edge, and a new route moves such faults from net to net. Every SRAM input and every
# gate that an SRAM output drives therefore gets a protection diode beside it, joined by the short wire
# beside the pin. The diodes are placed in detailed placement and held there, as the tie cells are; the
# repair on the global routes and the closing ECO give a diode to a pin that a repair has parted from
# its own.
#
# A tie cell counts as an SRAM input's diode: it stands beside the pin (check_macro_ties) and its
# output diffusion (0.30 um2 for sg13g2_tielo, 0.39 um2 for sg13g2_tiehi in the kit's LEF) is larger
# than the 0.16 um2 from which the kit's antenna rules count a diffusion as a protection diode.

# the SRAMs' clock pins take their diode once the tree is built: the tree builder's latency balance
# stops on a diode on a clock net (signal 11 in LatencyBalancer::buildGraph). Detailed placement sets
# this before the tree
set macro_clock_pins {A_CLK}
set macro_diodes_before_tree 0

# the pins that need a diode beside them: a list of {iterm kind}, where kind is "input" for an SRAM
# input and "gate" for a standard cell input that an SRAM output drives
proc macro_diode_pins {} {
  global macro_diode macro_clock_pins macro_diodes_before_tree
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        if {$macro_diodes_before_tree && [[$iterm getMTerm] getName] in $macro_clock_pins} {
          continue
        }
        lappend pins [list $iterm input]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {[$load isInputSignal] && ![$master isBlock] && [$master getName] ne $macro_diode} {
            lappend pins [list $load gate]
          }
        }
      }
    }
  }
  return $pins
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the Manhattan distance, in database units, from the pin to the nearest diode on its net (for an SRAM
# input, a tie cell that drives the net counts too), or -1 where the net has none
proc nearest_diode {iterm kind} {
  global macro_diode tie_high tie_low
  lassign [iterm_centre $iterm] x y
  set nearest -1
  foreach other [[$iterm getNet] getITerms] {
    set name [[[$other getInst] getMaster] getName]
    if {!($name eq $macro_diode ||
          ($kind eq "input" && [$other isOutputSignal] && $name in [list [lindex $tie_high 0] [lindex $tie_low 0]]))} {
      continue
    }
    set box [[$other getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# a diode that this file placed on the pin's net and that stands beyond the limit of every listed pin
# on the net, so that it can move to the pin rather than a new diode join it, or "" where there is none
proc spare_diode {iterm listed} {
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {![string match macro_diode_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set spare 1
    foreach pin $listed {
      lassign $pin pin_iterm kind
      lassign [iterm_centre $pin_iterm] x y
      if {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) <= [diode_limit $kind]} {
        set spare 0
        break
      }
    }
    if {$spare} {
      return $inst
    }
  }
  return ""
}

# the farthest that a pin's diode may stand from it, in database units
proc diode_limit {kind} {
  global macro_halo macro_diode_margin gate_diode_distance
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$kind eq "input"} {
    return [expr {round(($macro_halo + $macro_diode_margin) * $dbu)}]
  }
  return [expr {round($gate_diode_distance * $dbu)}]
}

# the rows as lists of {y x0 site_width site_count orient}, and the placement blockages' boxes
proc placement_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] x0 y
    lappend rows [list $y $x0 [[$row getSite] getWidth] [$row getSiteCount] [$row getOrient]]
  }
  return $rows
}

# the sites that a new diode may not take, as a dict of "y x" keys: those under a cell that legalization
# will not move (held, locked or fixed), or under any placed cell where obstacles is "all"
proc taken_sites {obstacles site_width} {
  set taken [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set status [$inst getPlacementStatus]
    if {[[$inst getMaster] isBlock] || $status in {NONE UNPLACED} || ($status eq "PLACED" && $obstacles ne "all")} {
      continue
    }
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
      dict set taken "[$box yMin] $x" 1
    }
  }
  return $taken
}

# the free legal position for a diode nearest to the point, within limit (Manhattan, from the diode's
# centre), as {x y orient}, or {} where there is none
proc free_diode_site {rows taken blockages master x y limit} {
  set width [$master getWidth]
  set height [$master getHeight]
  set best {}
  set best_distance [expr {$limit + 1}]
  foreach row $rows {
    lassign $row row_y x0 site_width site_count orient
    set dy [expr {abs($row_y + $height / 2 - $y)}]
    if {$dy >= $best_distance} {
      continue
    }
    set sites [expr {($width + $site_width - 1) / $site_width}]
    set nearest [expr {round(double($x - $width / 2 - $x0) / $site_width)}]
    for {set step 0} {$step <= 2 * $site_count} {incr step} {
      set k [expr {$nearest + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
      set left [expr {$x0 + $k * $site_width}]
      # steps alternate left and right, so none beyond this one can come nearer than this bound
      if {$dy + ($step / 2 - 1) * $site_width >= $best_distance} {
        break
      }
      set distance [expr {$dy + abs($left + $width / 2 - $x)}]
      if {$k < 0 || $k + $sites > $site_count || $distance >= $best_distance} {
        continue
      }
      set free 1
      for {set i 0} {$i < $sites} {incr i} {
        if {[dict exists $taken "$row_y [expr {$left + $i * $site_width}]"]} {
          set free 0
          break
        }
      }
      foreach box $blockages {
        lassign $box bx0 by0 bx1 by1
        if {$left < $bx1 && $left + $width > $bx0 && $row_y < $by1 && $row_y + $height > $by0} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $left $row_y $orient]
        set best_distance $distance
        break
      }
    }
  }
  return $best
}

# a diode for each listed pin that has none within its limit, held at the free site nearest to its
# target: for an SRAM input the point one row beyond the halo facing the pin, where its tie cells
# stand, and for a gate the pin itself. A site free of every cell comes first. Where there is none
# within the limit and obstacles is not "all", a site free of held cells serves, and legalization then
# moves the other cells off the diode, since the SRAM channels are too crowded for legalization to find
# a diode a place beside its pin. A diode on the pin's net that
# no listed pin has within its limit, since a repair or legalization moved its pin, moves there rather
# than a new one joining the net. Returns the number placed
proc place_macro_diodes {obstacles} {
  global macro_diode macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $macro_diode]
  set halo [expr {round(($macro_halo + 4.0) * $dbu)}]
  set rows [placement_rows]
  set site_width [lindex $rows 0 2]
  # the sites free of every cell, and those free of the cells that legalization will not move
  set free [taken_sites all $site_width]
  set taken [expr {$obstacles eq "all" ? $free : [taken_sites held $site_width]}]
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set pins [macro_diode_pins]
  set listed [dict create]
  foreach pin $pins {
    dict lappend listed [[[lindex $pin 0] getNet] getName] $pin
  }
  set index 0
  set placed 0
  foreach pin $pins {
    lassign $pin iterm kind
    set distance [nearest_diode $iterm $kind]
    set limit [diode_limit $kind]
    if {$distance >= 0 && $distance <= $limit} {
      continue
    }
    if {$kind eq "input"} {
      lassign [tie_site $iterm $halo] x y
      # within the limit from the pin, not from the point facing it
      lassign [iterm_centre $iterm] pin_x pin_y
      set limit [expr {$limit - abs($y - $pin_y) - abs($x - $pin_x)}]
    } else {
      lassign [iterm_centre $iterm] x y
    }
    set site [free_diode_site $rows $free $blockages $master $x $y $limit]
    if {$site eq {} && $obstacles ne "all"} {
      set site [free_diode_site $rows $taken $blockages $master $x $y $limit]
    }
    if {$site eq {}} {
      # none within the limit: the nearest within 200 um, and the check names the pin
      set site [free_diode_site $rows $taken $blockages $master $x $y [expr {200 * $dbu}]]
    }
    if {$site eq {}} {
      error "macro diodes: no free site within 200 um of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lassign $site left bottom orient
    set diode [spare_diode $iterm [dict get $listed [[$iterm getNet] getName]]]
    if {$diode eq ""} {
      while {[$block findInst macro_diode_$index] ne "NULL"} {
        incr index
      }
      set diode [odb::dbInst_create $block $master macro_diode_$index]
      [$diode findITerm A] connect [$iterm getNet]
    }
    $diode setPlacementStatus PLACED
    $diode setOrient $orient
    $diode setLocation $left $bottom
    $diode setPlacementStatus FIRM
    for {set x $left} {$x < $left + [$master getWidth]} {incr x $site_width} {
      dict set taken "$bottom $x" 1
      dict set free "$bottom $x" 1
    }
    incr placed
  }
  return $placed
}

# fails where a listed pin has no diode within its limit, or where no pin is found
proc check_macro_diodes {report} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set counts [dict create input 0 gate 0]
  set worst [dict create input 0 gate 0]
  set misses 0
  set handle [open $report w]
  foreach pin [macro_diode_pins] {
    lassign $pin iterm kind
    dict incr counts $kind
    set distance [nearest_diode $iterm $kind]
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$distance < 0 || $distance > [diode_limit $kind]} {
      incr misses
      puts $handle [format "%s %s %s" $kind $name \
        [expr {$distance < 0 ? "no diode" : [format "%.2f um" [expr {double($distance) / $dbu}]]}]]
    } elseif {$distance > [dict get $worst $kind]} {
      dict set worst $kind $distance
    }
  }
  close $handle
  foreach kind {input gate} {
    puts [format "macro diodes: %d %s pins, the farthest protected %.2f um from its diode, limit %.2f um" \
      [dict get $counts $kind] $kind [expr {double([dict get $worst $kind]) / $dbu}] \
      [expr {double([diode_limit $kind]) / $dbu}]]
  }
  puts "macro diodes: $misses pins without a diode within the limit"
  if {[dict get $counts input] == 0 || [dict get $counts gate] == 0 || $misses > 0} {
    error "macro diodes: [dict get $counts input] SRAM inputs and [dict get $counts gate] gates found,\
      $misses without a diode (see $report)"
  }
}

# diodes placed, and the other cells legalized, until every listed pin has one within its limit:
# legalization can move a gate away from its diode. legalize is the stage's legalization command.
# Returns the number placed
proc add_macro_diodes {label obstacles legalize} {
  set total 0
  for {set round 1} {$round <= 3} {incr round} {
    set placed [place_macro_diodes $obstacles]
    puts "$label: macro diodes round $round, $placed placed"
    if {$placed == 0} {
      break
    }
    incr total $placed
    {*}$legalize
  }
  return $total
}
