source flow/scripts/late_repair.tcl
source flow/scripts/ties.tcl
source flow/scripts/macro_diodes.tcl

# the closing ECO, on the repair after clock routing's own extraction. That repair decides its moves on
# the placement estimate of the nets that it changes, and the extraction after its routing can read
# worse than the estimate. Here the endpoints that miss the repair margin on that extraction are
# repaired by sizing, by a larger size for cells that slew past a lower bound than the earlier stages',
# by a buffer after a single-size cell that slews past it, kept only where the path gains, and by
# useful skew within the tree's spread; hold repair comes last. The routed tree stays as it is
set closing_max_endpoints 200
set closing_slew 0.3
set closing_buffer sg13g2_buf_8

set spef $build/5_7_clock_repair.spef
open_late_repair $build/5_7_clock_repair.odb $spef
set block [ord::get_db_block]
set before [cell_snapshot]
estimate_on_extraction $spef

repair_setup_by_sizing closing_eco $spef
estimate_on_extraction $spef
puts "closing_eco: [upsize_slow_path_cells $eco_setup_margin $closing_slew $closing_max_endpoints] cells on failing paths take a larger size"
estimate_on_extraction $spef

buffer_single_size_outputs closing_eco $eco_setup_margin $closing_slew $closing_buffer $closing_max_endpoints 1
estimate_on_extraction $spef

set rewired [dict create]
foreach net [bounded_useful_skew closing_eco clock_skew_eco $skew_margin $skew_max_buffers $skew_max_registers \
               $clock_balance_buffer] {
  dict set rewired [$net getName] $net
}
estimate_on_extraction $spef

repair_electrical_passes closing_eco 3
repair_hold_all

# a diode for each SRAM pin, and each gate that an SRAM drives, that a repair has parted from its diode
puts "closing_eco: [add_macro_diodes closing_eco all [list legalize_changed $before]] macro diodes placed"

route_changed 5_8_closing_eco closing_eco $before $rewired
