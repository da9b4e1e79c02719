source flow/scripts/load.tcl
set stage $::env(STAGE)
read_db $build/$stage.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set limit [expr {2.0 * $row_height / $dbu}]

set count_property [odb::dbIntProperty_find $block slice_count]
if {$count_property eq "NULL"} {
  puts "FAIL $stage has no scripted slice sites"
  exit 1
}
set expected [$count_property getValue]

# distance of every sliced register from its scripted site
set failures {}
set distances {}
foreach inst [$block getInsts] {
  set site_x [odb::dbIntProperty_find $inst slice_x]
  if {$site_x eq "NULL"} {
    continue
  }
  set site_y [odb::dbIntProperty_find $inst slice_y]
  set group [[odb::dbStringProperty_find $inst slice_group] getValue]
  if {![$inst isPlaced]} {
    lappend failures "[$inst getName] is not placed"
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {hypot($x - [$site_x getValue], $y - [$site_y getValue]) / $dbu}]
  lappend distances [list $distance $group [string map {\\ {}} [$inst getName]]]
}
set distances [lsort -real -decreasing -index 0 $distances]

set report [open $build/reports/[file tail $stage]_slices.txt w]
puts $report "distance_um group register"
foreach entry $distances {
  lassign $entry distance group name
  puts $report [format "%.2f %s %s" $distance $group $name]
}
close $report

# the list runs from the largest distance down, so a group's first entry is its largest
set counts [dict create]
set largest_in [dict create]
foreach entry $distances {
  lassign $entry distance group
  dict incr counts $group
  if {![dict exists $largest_in $group]} {
    dict set largest_in $group $distance
  }
}
foreach group [lsort -dictionary [dict keys $counts]] {
  puts [format "%-14s %5d registers, largest distance %.2f um" $group [dict get $counts $group] \
    [dict get $largest_in $group]]
}

if {[llength $distances] != $expected} {
  lappend failures "[llength $distances] sliced registers found, $expected were placed by the slice script"
}
set largest [expr {[llength $distances] > 0 ? [lindex $distances 0 0] : 0.0}]
foreach entry $distances {
  lassign $entry distance group name
  if {$distance > $limit + 1e-6} {
    lappend failures [format "%s (%s) is %.2f um from its site" $name $group $distance]
  }
}
puts [format "slices: %d registers, largest distance %.2f um, limit %.2f um (two rows)" \
  [llength $distances] $largest $limit]

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
  }
  if {[llength $failures] > 20} {
    puts "FAIL and [expr {[llength $failures] - 20}] more"
  }
  exit 1
}
puts "slice check passed"
