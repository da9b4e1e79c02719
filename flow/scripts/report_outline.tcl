source flow/settings.tcl
read_db $::env(BUILD)/final/silverbell_eq.odb
set block [ord::get_db_block]

# routed area, fill cells aside
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set routed_area [expr {$cell_area + $macro_area}]
puts [format "routed: cells %.0f um2, macros %.0f um2, %.1f%% of the %.0f um2 core" \
  $cell_area $macro_area [expr {100.0 * $routed_area / $core_area}] $core_area]

# the 1.3:1 die at which that area fills the target share of the core, on whole rows and sites
set site_width 0.48
set row_height 3.78
set share [expr {$outline_frozen_pct / 100.0}]
set margin_x [expr {round($core_margin / $site_width) * $site_width}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]
set die_height [expr {sqrt($routed_area / $share / $outline_aspect) + 2 * $margin_y}]
set rows [expr {round(($die_height - 2 * $margin_y) / $row_height)}]
set die_height [expr {$rows * $row_height + 2 * $margin_y}]
set sites [expr {round(($outline_aspect * $die_height - 2 * $margin_x) / $site_width)}]
set core_w [expr {$sites * $site_width}]
set core_h [expr {$rows * $row_height}]
puts [format "outline at %s%%: core %.2f x %.2f um, die %.2f x %.2f um, %.1f%% of the core" \
  $outline_frozen_pct $core_w $core_h [expr {$core_w + 2 * $margin_x}] $die_height \
  [expr {100.0 * $routed_area / ($core_w * $core_h)}]]
