source flow/settings.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD)
file mkdir $build/reports $build/logs
source flow/scripts/corner.tcl

set loaded_corners {slow fast}
define_corners {*}$loaded_corners
foreach corner $loaded_corners {
  read_liberty -corner $corner [dict get $cell_libs $corner]
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_[dict get $sram_lib_corners $corner].lib
  }
}

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# a name in the constraints that matches nothing only warns, so stop the stage on any warning
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  if {[regexp {WARNING|Warning} $messages]} {
    error "constraints in $file do not read cleanly"
  }
}

# unconstrained endpoints, unclocked registers and loops stop the stage too
proc require_clean_setup {report} {
  utl::teeStringBegin
  check_setup -verbose
  set messages [utl::teeStringEnd]
  set handle [open $report w]
  puts -nonewline $handle $messages
  close $handle
  if {[string trim $messages] ne ""} {
    error "check_setup is not clean, see $report"
  }
}

