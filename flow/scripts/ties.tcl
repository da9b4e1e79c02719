# tie cells that drive SRAM pins: placed beside the pin, outside the SRAM's halo, on the pin's side.
# Left to the placer, a tie whose only load is an SRAM pin can land on the far side of the SRAM, and
# its net must then cross the SRAM on TopMetal1 (run N: six TopMetal1 shorts over survivor SRAM
# margin bank 1, each on a tie net to a bit-mask pin)

# the tie cells whose net reaches an SRAM pin, with that pin: a list of {inst iterm}
proc macro_ties {} {
  set ties {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni [list [lindex $::tie_high 0] [lindex $::tie_low 0]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
          lappend ties [list $inst $load]
          break
        }
      }
    }
  }
  return $ties
}

# the point just outside the SRAM's halo facing the pin, in database units
proc tie_site {load halo} {
  set pin [$load getBBox]
  set box [[$load getInst] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set edges [dict create \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
  switch $side {
    south {return [list $x [expr {[$box yMin] - $halo}]]}
    north {return [list $x [expr {[$box yMax] + $halo}]]}
    west {return [list [expr {[$box xMin] - $halo}] $y]}
    east {return [list [expr {[$box xMax] + $halo}] $y]}
  }
}

# moves each SRAM pin's tie cell to its pin's side, ahead of legalization
proc place_macro_ties {halo_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # one row beyond the halo, so that legalization finds the channel's first free row
  set halo [expr {round(($halo_um + 4.0) * $dbu)}]
  set moved 0
  foreach tie [macro_ties] {
    lassign $tie inst load
    lassign [tie_site $load $halo] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "macro ties placed beside their pins: $moved"
}

# fails when a tie cell stands farther from its SRAM pin than the halo and a margin allow
proc check_macro_ties {halo_um margin_um report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {($halo_um + $margin_um) * $dbu}]
  set handle [open $report w]
  set far 0
  set worst 0
  set ties [macro_ties]
  foreach tie $ties {
    lassign $tie inst load
    set pin [$load getBBox]
    set box [$inst getBBox]
    set dx [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - ([$box xMin] + [$box xMax]) / 2)}]
    set dy [expr {abs(([$pin yMin] + [$pin yMax]) / 2 - ([$box yMin] + [$box yMax]) / 2)}]
    set distance [expr {$dx + $dy}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $limit} {
      incr far
      puts $handle [format "%s %s %.2f um" [$inst getName] [[$load getInst] getName]/[[$load getMTerm] getName] \
        [expr {double($distance) / $dbu}]]
    }
  }
  close $handle
  puts [format "macro ties: %d, farthest %.2f um from its pin, %d beyond %.1f um" \
    [llength $ties] [expr {double($worst) / $dbu}] $far [expr {$halo_um + $margin_um}]]
  if {[llength $ties] == 0 || $far > 0} {
    error "macro ties: [llength $ties] found, $far beyond the limit (see $report)"
  }
}
