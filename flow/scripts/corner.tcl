# one corner a session: with several loaded, arrivals mix the corners' libraries, and a fast model
# takes the slow corner's clock-to-output and hides hold misses at the top level
proc read_corner {corner} {
  global cell_libs sram_masters sram_dir sram_lib_corners
  if {![dict exists $cell_libs $corner]} {
    error "no corner $corner in the settings"
  }
  define_corners $corner
  read_liberty -corner $corner [dict get $cell_libs $corner]
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_[dict get $sram_lib_corners $corner].lib
  }
}
