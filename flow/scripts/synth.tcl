yosys -import
package require json
source flow/settings.tcl

set out_dir $::env(BUILD)/synth
file mkdir $out_dir

set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top [dict get $design top]
set files [dict get $design files]
set include_args {}
if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
  foreach dir [dict get $design inc] { lappend include_args -I $dir }
}

# cells and macros as black boxes
set slow_libs [list [dict get $cell_libs slow]]
foreach master $sram_masters {
  lappend slow_libs $sram_dir/lib/${master}_[dict get $sram_lib_corners slow].lib
}
foreach lib $slow_libs {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

read_slang --threads $::env(THREADS) --top $top -G LANES=$::env(LANES) {*}$include_args {*}$files
hierarchy -check -top $top

# registers that flat synthesis would merge with their equals are kept apart: their cells, found
# from the wire that they drive in the flat design that read_slang gives, get the keep attribute,
# which the merge pass respects
yosys proc
foreach wire $keep_registers {
  select -set kept $top/w:$wire %ci1 $top/t:*dff* %i
  select -assert-min 1 @kept
  setattr -set keep 1 @kept
  select -count @kept
}

# generic synthesis, flat
synth -top $top -flatten -noabc -run :fine

# yosys's own carry chains ripple, which costs about 0.4 ns a bit at the slow corner: use prefix adders
techmap -map +/techmap.v -map +/choices/sklansky.v
synth -top $top -flatten -noabc -run fine:
opt_clean -purge

# keep register names for equivalence
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

# the slow Liberty picks its wire load by design area, so at this size abc would see every net as a
# long wire and bury the logic in buffers: map against a run-time copy with zero wire load instead
set mapping_lib $out_dir/[file rootname [file tail [dict get $cell_libs slow]]]_zero_wire_load.lib
set source [open [dict get $cell_libs slow]]
set text [read $source]
close $source
regsub -all {\n\s*wire_load_selection\s*\([^)]*\)\s*\{[^\}]*\}} $text {} text
regsub -all {\n\s*default_wire_load_selection\s*:[^;]*;} $text {} text
regsub {default_wire_load\s*:\s*"[^"]*"\s*;} $text {default_wire_load : "Zero" ;} text
set copy [open $mapping_lib w]
puts -nonewline $copy $text
close $copy

# mapping
set dont_use_args {}
foreach cell $dont_use_cells { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $mapping_lib {*}$dont_use_args
opt

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints

# the default abc scripts leave logic too slow for the slow corner, so map to the clock period with area recovery
set abc_script "+strash;dch;map,{D},-B,0.9;topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D}"
setundef -zero
abc -script $abc_script -D $abc_delay_ps -liberty $mapping_lib {*}$dont_use_args -constr $out_dir/abc.constr
splitnets
opt_clean -purge

hilomap -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

# reports
tee -o $out_dir/check.txt check -assert -mapped
set stat_args {}
foreach lib $slow_libs { lappend stat_args -liberty $lib }
tee -q -o $out_dir/stat.json stat -json {*}$stat_args
tee -o $out_dir/stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v

# cell count and area without buffers, ties and macros
set stat [json::json2dict [read [open $out_dir/stat.json]]]
set module [dict get $stat modules \\$top]
set macro_area_each {}
foreach master $sram_masters {
  set text [read [open $sram_dir/lib/${master}_[dict get $sram_lib_corners slow].lib]]
  regexp {\marea\s*:\s*([0-9.]+)} $text -> area
  dict set macro_area_each $master $area
}
set logic_cells 0
set buffers 0
set macros 0
set macro_area 0.0
dict for {type count} [dict get $module num_cells_by_type] {
  if {[regexp {^sg13g2_(buf|tiehi|tielo)} $type]} {
    incr buffers $count
  } elseif {[dict exists $macro_area_each $type]} {
    incr macros $count
    set macro_area [expr {$macro_area + $count * [dict get $macro_area_each $type]}]
  } else {
    incr logic_cells $count
  }
}
set cell_area [expr {[dict get $module area] - $macro_area}]
set summary [open $out_dir/summary.txt w]
puts $summary "lanes $::env(LANES)"
puts $summary "cells [dict get $module num_cells]"
puts $summary "logic_cells $logic_cells"
puts $summary "buffers_and_ties $buffers"
puts $summary "macros $macros"
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "macro_area_um2 [format %.0f $macro_area]"
close $summary
log "logic cells $logic_cells, buffers and ties $buffers, macros $macros, cell area [format %.0f $cell_area] um2"
