source flow/settings.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD)
set views $build/final/views
file mkdir $views
read_db $build/final/silverbell_eq.odb

# The keep-out's routing obstructions would reach the abstract as obstructions, although the top
# level places its process monitor and thermal sensor there and routes to them on every layer. They
# are replaced in this session only by a cover of the rest of the block on Metal1 to TopMetal1,
# so the top level routes over the block on TopMetal2 alone.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
set die [$block getDieArea]
set keepout_x [expr {[$die xMax] - [ord::microns_to_dbu $keepout_size]}]
set keepout_y [expr {[$die yMax] - [ord::microns_to_dbu $keepout_size]}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  odb::dbObstruction_create $block $tech_layer [$die xMin] [$die yMin] [$die xMax] $keepout_y
  odb::dbObstruction_create $block $tech_layer [$die xMin] $keepout_y $keepout_x [$die yMax]
}

write_abstract_lef $views/silverbell_eq.lef
