# one corner a session: with several loaded, arrivals mix the corners' libraries, and a fast model
# takes the slow corner's clock-to-output and hides hold misses at the top level
proc read_corner {corner} {
  global cell_libs sram_masters sram_dir sram_lib_corners
  if {![dict exists $cell_libs $corner]} {
    error "no corner $corner in the settings"
  }
  set ::loaded_corners [list $corner]
  define_corners $corner
  read_liberty -corner $corner [dict get $cell_libs $corner]
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_[dict get $sram_lib_corners $corner].lib
  }
}

# the platform's wire and via values, with capacitance scaled for each loaded corner; the clock
# layers keep the technology's own values, scaled the same way
proc set_corner_rc {{clock_layers {}}} {
  global platform_dir rc_scale loaded_corners
  set handle [open $platform_dir/setRC.tcl]
  set lines [split [read $handle] \n]
  close $handle
  if {[llength $clock_layers] > 0} {
    set_wire_rc -clock -layers $clock_layers
  }
  foreach corner $loaded_corners {
    set scale [dict get $rc_scale $corner]
    foreach line $lines {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      set command [lindex $line 0]
      if {$command ni {set_layer_rc set_wire_rc}} {
        error "unexpected line in $platform_dir/setRC.tcl: $line"
      }
      set words [lrange $line 1 end]
      set at [lsearch -exact $words -capacitance]
      if {$at >= 0} {
        incr at
        lset words $at [expr {[lindex $words $at] * $scale}]
      }
      $command {*}$words -corner $corner
    }
    if {[llength $clock_layers] > 0} {
      set_clock_wire_rc $clock_layers $corner $scale
    }
  }
}

# as set_wire_rc -clock -layers does without a corner: each direction's mean of the layers' values,
# unless the clock settings give the values measured on a routed tree (clock_wire_rc, ohm/um and fF/um)
proc set_clock_wire_rc {layers corner scale} {
  if {[info exists ::clock_wire_rc]} {
    set resistance [dict get $::clock_wire_rc resistance]
    set capacitance [dict get $::clock_wire_rc capacitance]
    set_wire_rc -clock -resistance [expr {$resistance * 1e-3}] -capacitance [expr {$capacitance * 1e-3 * $scale}] \
      -corner $corner
    return
  }
  set tech [ord::get_db_tech]
  set options {}
  foreach direction {HORIZONTAL VERTICAL} prefix {-h_ -v_} {
    set resistance 0.0
    set capacitance 0.0
    set count 0
    foreach name $layers {
      set layer [$tech findLayer $name]
      if {[$layer getDirection] ne $direction} {
        continue
      }
      lassign [est::dblayer_wire_rc $layer] layer_resistance layer_capacitance
      set resistance [expr {$resistance + $layer_resistance}]
      set capacitance [expr {$capacitance + $layer_capacitance}]
      incr count
    }
    if {$count == 0} {
      error "no $direction layer among the clock layers $layers"
    }
    # ohm/m and F/m to kohm/um and pF/um
    lappend options ${prefix}resistance [expr {$resistance / $count * 1e-9}]
    lappend options ${prefix}capacitance [expr {$capacitance / $count * 1e6 * $scale}]
  }
  set_wire_rc -clock {*}$options -corner $corner
}

# a copy of an extraction with its capacitance unit scaled for the corner
proc corner_spef {spef corner} {
  global rc_scale build
  set handle [open $spef]
  set text [read $handle]
  close $handle
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $rc_scale $corner] PF" text] != 1} {
    error "$spef has no line *C_UNIT 1 PF"
  }
  set copy $build/tmp/[file rootname [file tail $spef]]_$corner.spef
  file mkdir [file dirname $copy]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

proc read_corner_spefs {spef} {
  global loaded_corners
  foreach corner $loaded_corners {
    read_spef -corner $corner [corner_spef $spef $corner]
  }
}
