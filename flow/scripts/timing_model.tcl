source flow/settings.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD)
set corner $::env(CORNER)
set views $build/final/views
file mkdir $views

source flow/scripts/corner.tcl
read_corner $corner
read_db $build/final/silverbell_eq.odb
read_spef -corner $corner $build/final/silverbell_eq.spef

# write_timing_model has been seen to count a clock port's driving cell into every arc of the model,
# so the mission constraints are read with their driving cells kept off the clock ports
rename ::set_driving_cell {}
proc ::set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  if {[llength $ports] > 0} {
    sta::set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}

# mission constraints with the tree built
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $sdc_func
if {[regexp {WARNING|Warning} [utl::teeStringEnd]]} {
  error "constraints in $sdc_func do not read cleanly"
}

write_timing_model -scene $corner -library_name silverbell_eq_$corner -cell_name silverbell_eq \
  $views/silverbell_eq_$corner.lib
