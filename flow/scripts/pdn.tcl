source flow/scripts/load.tcl
read_db $::env(PDN_INPUT)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, whose TopMetal1 straps are also the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# sram grid: Metal5 stripes across the macros' Metal4 supply pins, tied up to the straps
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $masters} {
    lappend masters $master
  }
}
define_pdn_grid -name sram -macro -cells $masters -voltage_domains CORE -grid_over_boundary \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $sram_stripe_width -pitch $sram_stripe_pitch \
  -offset $sram_stripe_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $strap_layer]

pdngen

# pdngen only warns about a supply pin on no net
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      incr floating
    }
  }
}
if {$floating > 0} {
  error "$floating supply pins are on no net"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_4_pdn.odb
