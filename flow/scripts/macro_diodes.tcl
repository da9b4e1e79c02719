# antenna diodes at the SRAMs' edges. The abstract of an SRAM gives each input's gate area and only part
# of the metal inside it, so the router's antenna check cannot see the whole antenna of a net that
# crosses an SRAM's edge, and a new route moves such faults from net to net. Every SRAM input and every
# gate that an SRAM output drives therefore gets a protection diode beside it, joined by the short wire
# beside the pin. The diodes are placed in detailed placement, where the global placement leaves room
# beside the pins, and held there like the tie cells: placed after the tree, 864 diodes took up to
# 355 um of legalization in the crowded SRAM channels (run AD's first global route). The repair on the
# global routes and the closing ECO give a diode to a pin that a repair has parted from its own.
#
# A tie cell counts as an SRAM input's diode: it stands beside the pin (check_macro_ties) and its
# output diffusion (0.30 um2 for sg13g2_tielo, 0.39 um2 for sg13g2_tiehi in the kit's LEF) is larger
# than the 0.16 um2 from which the kit's antenna rules count a diffusion as a protection diode.

# the pins that need a diode beside them: a list of {iterm kind}, where kind is "input" for an SRAM
# input and "gate" for a standard cell input that an SRAM output drives
proc macro_diode_pins {} {
  global macro_diode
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

# the farthest that a pin's diode may stand from it, in database units
proc diode_limit {kind} {
  global macro_halo macro_diode_margin gate_diode_distance
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$kind eq "input"} {
    return [expr {round(($macro_halo + $macro_diode_margin) * $dbu)}]
  }
  return [expr {round($gate_diode_distance * $dbu)}]
}

# a diode for each listed pin that has none within its limit, placed ahead of legalization: an SRAM
# input's beside its pin one row beyond the halo, as its tie cells are, and a gate's over the gate.
# Returns the number placed
proc place_macro_diodes {} {
  global macro_diode macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $macro_diode]
  set halo [expr {round(($macro_halo + 4.0) * $dbu)}]
  set index 0
  set placed 0
  foreach pin [macro_diode_pins] {
    lassign $pin iterm kind
    set distance [nearest_diode $iterm $kind]
    if {$distance >= 0 && $distance <= [diode_limit $kind]} {
      continue
    }
    if {$kind eq "input"} {
      lassign [tie_site $iterm $halo] x y
    } else {
      lassign [iterm_centre $iterm] x y
    }
    while {[$block findInst macro_diode_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master macro_diode_$index]
    $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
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

# diodes placed and legalized until every listed pin has one within its limit: legalization can push a
# diode past it (4 of 864 on run AD's scan-stitched global placement), and such a pin takes another
# diode. legalize is the stage's legalization command. The diodes are then held. Returns the number
# placed
proc add_macro_diodes {label legalize} {
  set total 0
  for {set round 1} {$round <= 3} {incr round} {
    set placed [place_macro_diodes]
    puts "$label: macro diodes round $round, $placed placed"
    if {$placed == 0} {
      break
    }
    incr total $placed
    {*}$legalize
  }
  puts "$label: [hold_macro_diodes] macro diodes held"
  return $total
}

# the diodes that this file places, held where legalization put them, as the tie cells are
proc hold_macro_diodes {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match macro_diode_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      incr held
    }
  }
  return $held
}
