source flow/scripts/load.tcl
set mode $::env(MODE)
set stage $::env(STAGE)
read_db $build/$stage.odb
set_corner_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# a routed database comes with its extraction and a built tree, whose mean arrival the port budgets
# read, so the parasitics go in ahead of the constraints
set ::clock_tree_built [info exists ::env(SPEF)]
if {$::clock_tree_built} {
  read_corner_spefs $::env(SPEF)
}
read_constraints [set sdc_$mode]
if {!$::clock_tree_built} {
  estimate_parasitics -placement
}

set reports $build/reports
require_clean_setup $reports/${stage}_${mode}_check_setup.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/${stage}_${mode}_${corner}_setup.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/${stage}_${mode}_${corner}_hold.rpt
  report_check_types -scenes $corner -violators -max_slew -max_capacitance -max_fanout \
    > $reports/${stage}_${mode}_${corner}_electrical.rpt
  puts "$mode $corner: setup [format %.3f [sta::worst_slack -scene $corner -max]] ns,\
    hold [format %.3f [sta::worst_slack -scene $corner -min]] ns"
}

# every SRAM read path at the slow corner, from the macro's clock to its read register
if {$mode eq "func"} {
  set sram_outputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sram_outputs {*}[get_pins -quiet [$inst getName]/A_DOUT*]
    }
  }
  report_checks -path_delay max -scenes slow -through $sram_outputs -group_path_count 8 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -fields {slew cap} -format full_clock_expanded \
    > $reports/${stage}_sram_read_slow.rpt
  report_checks -path_delay max -scenes slow -through $sram_outputs -group_path_count 200 -format end \
    > $reports/${stage}_sram_read_slow_end.rpt
}
