source flow/scripts/load.tcl
read_db $build/2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flop must have a twin, and only the clock gates may stay as they are
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![dict exists $scan_twins [$master getName]] \
      && [$master getName] ni $scan_exempt_cells} {
    lappend unknown "[$inst getName] ([$master getName])"
  }
}
if {[llength $unknown] > 0} {
  error "no scan twin for [llength $unknown] registers: [lrange $unknown 0 9]"
}

# swap each flop for its twin by hand, because the twin has two more pins than the flop
# the data input stays D, and SCD loops back from Q until the chains are stitched after placement
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  [$twin findITerm SCD] connect [[$twin findITerm Q] getNet]
  incr swapped
}
puts "scan flops $swapped"

write_db $build/2_2_scan_replace.odb
