source flow/settings.tcl
set build $::env(BUILD)
set views $build/final/views
set corners $::env(VIEW_CORNERS)
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# ports of the netlist, bit by bit
set netlist [read_text $views/silverbell_eq.v]
set start [string first "module silverbell_eq " $netlist]
if {$start < 0} {
  error "no module silverbell_eq in $views/silverbell_eq.v"
}
set header [string range $netlist $start [string first "\n\n" $netlist $start]]
set listed [lmap name [split [string range $header [string first ( $header] [string first ) $header]] ",()"] {
  expr {[string trim $name] eq "" ? [continue] : [string trim $name]}
}]
set declared {}
set ports [dict create]
foreach {-> direction msb lsb name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $header] {
  lappend declared $name
  if {$msb eq ""} {
    dict set ports $name $direction
  } else {
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
}
if {[lsort $listed] ne [lsort $declared]} {
  error "the netlist's module header lists [llength $listed] ports, its declarations [llength $declared]"
}

# ports that no path can reach: unread inputs, outputs driven by tie cells
set connected [dict create]
set tied [dict create]
foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]*)\s*\)} $netlist] {
  if {![dict exists $ports $net]} {
    continue
  }
  dict set connected $net 1
  if {$pin in {L_LO L_HI}} {
    dict set tied $net 1
  }
}
set pathless {}
dict for {port direction} $ports {
  if {($direction eq "input" && ![dict exists $connected $port]) || [dict exists $tied $port]} {
    lappend pathless $port
  }
}
if {[regexp -line {^\s*assign\s} $netlist]} {
  fail "the netlist has assign statements, which this check does not follow"
}

# the clock of each port in func, first match, and none for the clocks and the ports held constant
set port_clocks {
  core_clk {} fabric_clk {} scan_en {} scan_mode {}
  s_axis_* core_clk m_axis_* core_clk core_rst_n core_clk
  ahb_* fabric_clk fabric_rst_n fabric_clk
  {scan_in\[7\]} fabric_clk scan_in* core_clk scan_out* core_clk
}
# inputs whose hold the mission constraints cut
set no_hold {core_rst_n scan_in*}

proc port_clock {port} {
  global port_clocks
  foreach {pattern clock} $port_clocks {
    if {[string match $pattern $port]} {
      return $clock
    }
  }
  return none
}

# clock-to-output of each output at the lightest load, the later of rise and fall, from the model's text
proc clock_to_output {file} {
  set found [dict create]
  set pin ""
  set type ""
  set table ""
  foreach line [split [read_text $file] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
    } elseif {$type eq "rising_edge" && $table ne "" && [regexp {^\s*values\("\s*([-0-9.eE+]+)} $line -> value]} {
      if {![dict exists $found $pin] || $value > [dict get $found $pin]} {
        dict set found $pin $value
      }
      set table ""
    }
  }
  return $found
}

# liberty models
set outputs_seen {}
foreach corner $corners {
  set file $views/silverbell_eq_$corner.lib
  if {![file exists $file]} {
    fail "no model $file"
    continue
  }
  read_liberty $file
  set cell [lindex [get_lib_cells -quiet silverbell_eq_$corner/silverbell_eq] 0]
  if {$cell eq ""} {
    fail "$corner: no cell silverbell_eq in library silverbell_eq_$corner"
    continue
  }

  set model_ports [dict create]
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set model_ports [$member name] [get_property $member direction]
      }
      $members finish
    } else {
      dict set model_ports [$port name] [get_property $port direction]
    }
  }
  $iterator finish

  set arcs [dict create]
  set clock_tree 0
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    if {[string match "*clock tree path" $role]} {
      incr clock_tree
      continue
    }
    set key [expr {$role eq "Reg Clk to Q" ? "output" : $role}]
    dict lappend arcs [[$arc_set to] name] "$key [[$arc_set from] name]"
  }
  if {$clock_tree != 4} {
    fail "$corner: $clock_tree clock tree latencies, expected a minimum and a maximum for each of the two clocks"
  }

  set missing 0
  dict for {port direction} $ports {
    if {![dict exists $model_ports $port]} {
      fail "$corner: port $port is missing from the model"
      incr missing
      continue
    }
    if {[dict get $model_ports $port] ne $direction} {
      fail "$corner: port $port is [dict get $model_ports $port] in the model, $direction in the netlist"
    }
    set clock [port_clock $port]
    if {$clock eq "none"} {
      fail "$corner: no expected clock for port $port in this check"
      continue
    }
    set found [expr {[dict exists $arcs $port] ? [dict get $arcs $port] : {}}]
    if {$clock eq "" || $port in $pathless} {
      if {[llength $found] > 0 && $clock ne ""} {
        fail "$corner: $port has arcs although the netlist leaves it without a path"
      }
      continue
    }
    if {$direction eq "output"} {
      set needed [list "output $clock"]
    } else {
      set needed [list "setup $clock"]
      set hold_cut 0
      foreach pattern $no_hold {
        if {[string match $pattern $port]} {
          set hold_cut 1
        }
      }
      if {!$hold_cut} {
        lappend needed "hold $clock"
      }
    }
    foreach arc $needed {
      if {$arc ni $found} {
        fail "$corner: $port has no [lindex $arc 0] arc against [lindex $arc 1] (found: $found)"
      }
    }
  }
  foreach port [dict keys $model_ports] {
    if {![dict exists $ports $port] && $port ni {VDD VSS}} {
      fail "$corner: model pin $port is no port of the netlist"
    }
  }
  foreach clock {core_clk fabric_clk} {
    if {[dict exists $model_ports $clock] && ![get_property [get_lib_pins silverbell_eq_$corner/silverbell_eq/$clock] is_clock]} {
      fail "$corner: $clock is not a clock pin in the model"
    }
  }
  puts "$corner: [dict size $model_ports] model pins, [llength [$cell timing_arc_sets]] arc sets,\
    [expr {[dict size $ports] - $missing}] of [dict size $ports] netlist ports present"
  dict set outputs_seen $corner [clock_to_output $file]
}
puts "[llength $pathless] ports without a path in the netlist: [lsort -dictionary $pathless]"

# a fast model written with the slow corner loaded too would share its clock-to-output
if {[dict exists $outputs_seen slow] && [dict exists $outputs_seen fast]} {
  set slow [dict get $outputs_seen slow]
  set fast [dict get $outputs_seen fast]
  set compared 0
  dict for {port value} $slow {
    if {![dict exists $fast $port]} {
      fail "fast: $port has no clock-to-output arc, slow has one"
      continue
    }
    incr compared
    if {[dict get $fast $port] >= $value} {
      fail "$port clock-to-output is [dict get $fast $port] ns at fast and $value ns at slow"
    }
  }
  if {$compared == 0} {
    fail "no clock-to-output arc to compare between the fast and slow models"
  }
  puts "clock-to-output at the lightest load, fast below slow at $compared outputs"
}

# abstract
set handle [open $build/final/silverbell_eq.def]
set def_head ""
while {[gets $handle line] >= 0 && ![string match "COMPONENTS *" $line]} {
  append def_head $line \n
}
close $handle
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $def_head -> def_units]
    || ![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $def_head -> die_x die_y]} {
  error "no units or rectangular die area in $build/final/silverbell_eq.def"
}
set die_width [expr {double($die_x) / $def_units}]
set die_height [expr {double($die_y) / $def_units}]
read_lef $tech_lef
read_lef -library $views/silverbell_eq.lef
set master [[ord::get_db] findMaster silverbell_eq]
if {$master eq "NULL"} {
  error "no macro silverbell_eq in $views/silverbell_eq.lef"
}
set lef_width [ord::dbu_to_microns [$master getWidth]]
set lef_height [ord::dbu_to_microns [$master getHeight]]
if {abs($lef_width - $die_width) > 0.001 || abs($lef_height - $die_height) > 0.001} {
  fail "abstract is $lef_width x $lef_height um, the die $die_width x $die_height um"
}

set keepout_x [expr {$die_width - $keepout_size}]
set keepout_y [expr {$die_height - $keepout_size}]
proc in_keepout {box} {
  global keepout_x keepout_y
  return [expr {[ord::dbu_to_microns [$box xMax]] > $keepout_x && [ord::dbu_to_microns [$box yMax]] > $keepout_y}]
}
proc on_edge {box} {
  global die_width die_height
  set x0 [ord::dbu_to_microns [$box xMin]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  return [expr {$x0 <= 0.0 || $y0 <= 0.0 || abs($x1 - $die_width) < 0.001 || abs($y1 - $die_height) < 0.001}]
}

set terms [dict create]
foreach mterm [$master getMTerms] {
  dict set terms [$mterm getName] $mterm
}
dict for {port direction} $ports {
  if {![dict exists $terms $port]} {
    fail "abstract: no pin $port"
    continue
  }
  set mterm [dict get $terms $port]
  if {[string tolower [$mterm getIoType]] ne $direction} {
    fail "abstract: pin $port is [$mterm getIoType], $direction in the netlist"
  }
  set boxes [concat {*}[lmap pin [$mterm getMPins] {$pin getGeometry}]]
  if {[llength $boxes] == 0} {
    fail "abstract: pin $port has no shape"
  } elseif {![tcl::mathop::+ {*}[lmap box $boxes {on_edge $box}]]} {
    fail "abstract: pin $port does not reach the block's edge"
  }
}
foreach {supply use} {VDD POWER VSS GROUND} {
  if {![dict exists $terms $supply]} {
    fail "abstract: no supply pin $supply"
    continue
  }
  set mterm [dict get $terms $supply]
  if {[$mterm getSigType] ne $use} {
    fail "abstract: $supply is [$mterm getSigType], not $use"
  }
  set layers [lsort -unique [lmap box [concat {*}[lmap pin [$mterm getMPins] {$pin getGeometry}]] {[$box getTechLayer] getName}]]
  if {$layers ne $strap_layer} {
    fail "abstract: $supply has shapes on [expr {$layers eq "" ? "no layer" : $layers}], expected $strap_layer only"
  }
}
set extra {}
foreach name [dict keys $terms] {
  if {![dict exists $ports $name]} {
    lappend extra $name
  }
}
if {[lsort $extra] ne {VDD VSS}} {
  fail "abstract: pins other than the netlist's ports and the supplies: [lsort $extra]"
}

set obstructed [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr obstructed $layer
  if {[in_keepout $box]} {
    fail "abstract: obstruction on $layer enters the keep-out"
  }
}
foreach mterm [$master getMTerms] {
  foreach pin [$mterm getMPins] {
    foreach box [$pin getGeometry] {
      if {[in_keepout $box]} {
        fail "abstract: pin [$mterm getName] enters the keep-out on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {![dict exists $obstructed $layer]} {
    fail "abstract: no obstruction on $layer"
  }
}
foreach layer {TopVia2 TopMetal2} {
  if {[dict exists $obstructed $layer]} {
    fail "abstract: obstruction on $layer, which the top level owns"
  }
}
puts "abstract: $lef_width x $lef_height um, [dict size $terms] pins, obstructions on [lsort [dict keys $obstructed]]"

if {[llength $failures] > 0} {
  error "views check failed: [llength $failures] faults"
}
puts "views check passed"
